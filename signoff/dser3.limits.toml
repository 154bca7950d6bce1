# ------------------------------------------------------------------
# dser3.limits.toml  Sign-off limits of the three-lane derivative
# ------------------------------------------------------------------
# The same block at 850 MHz with three decode lanes: a third 512-entry
# copy of the descriptor table (two more 256x64 macros, 18 in all), and
# three scalar fields a cycle. Clocks, port budgets, drop, layers and
# every other bar are those of the two-lane block.

kind  = "block"
kit   = "asap7"
cells = 144000                      # twice the 72,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # each rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.176                # crossings and asynchronous inputs

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_32x46   = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "mbist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Ingress from the DMA engine
[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Write stream to the memory fabric
[[timing.port]]
name      = "wr_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

# Completion to the RPC scheduler
[[timing.port]]
name      = "done_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Register port on reg_clk
[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan and test pins outside scan shift
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------
# Throughput and memory test
# ------------------------------------------------------------------

# Three fields a cycle. A 64-field message then takes 22 cycles from
# its first to its last decode, so the best figure of the workload's
# scalar messages is 64 / 66 a lane.
[[goal]]
figure = "field_rate_per_lane"
value  = "bench_scalar_fields_per_cycle / bench_decode_lanes"
min    = 0.969

[[goal]]
figure = "bench_decode_lanes"
min    = 3

[[goal]]
figure = "bench_string_bytes_per_cycle"
min    = 32.0

[[goal]]
figure = "bench_mbist_cycles"
max    = 8000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Bounding box of the L set at RTL freeze (299.808 x 187.380 um at 53%
# starting utilization). The outline never grows.

[[goal]]
figure = "die_area_um2"
max    = 56178.1
