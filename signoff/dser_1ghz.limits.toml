# ------------------------------------------------------------------
# dser_1ghz.limits.toml  Sign-off limits of the 1 GHz speed grade
# ------------------------------------------------------------------
# The same block, macros and outline as the 850 MHz grade, with the
# core clock at 1.0 GHz at SS. The port budgets keep the share of the
# core period that they have at 850 MHz; the register port, scan
# shift and every other bar are unchanged.

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # each rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs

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
period_ns      = 1.0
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

# Ingress from the DMA engine: 470 ps of 1.176 ns, 40% of the period
[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Write stream to the memory fabric: 640 ps of 1.176 ns, 54.4%
[[timing.port]]
name      = "wr_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.544]
output_ns = [0.0, 0.544]

# Completion to the RPC scheduler: 530 ps of 1.176 ns, 45.1%
[[timing.port]]
name      = "done_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.451]
output_ns = [0.0, 0.451]

# Register port on reg_clk, unchanged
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
# Throughput and memory test, per cycle as at 850 MHz
# ------------------------------------------------------------------

[[goal]]
figure = "field_rate_per_lane"
value  = "bench_scalar_fields_per_cycle / bench_decode_lanes"
min    = 1.0

[[goal]]
figure = "bench_string_bytes_per_cycle"
min    = 32.0

[[goal]]
figure = "bench_mbist_cycles"
max    = 8000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# The frozen outline of the 850 MHz grade (275.616 x 172.260 um).

[[goal]]
figure = "die_area_um2"
max    = 47478.0
