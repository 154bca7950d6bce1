# ------------------------------------------------------------------------------
# dser_block.toml  Macros, scan, crossings and coverage of every grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
# The kit ships views of these macros but no simulation model of its own.
# Each model includes macros/sram_fault.svh by its path from the project root,
# which the sign-off's simulations have on their include path.

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch between the reg_clk flops at the head of a chain and the core flops behind them, open while reg_clk is low"

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request*"]
reason = "register request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.acknowledge*"]
reason = "register acknowledge, a level held until the delivery returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.delivered*"]
reason = "register delivery, a level held until the acknowledge falls, or for one reg_clk cycle before a port reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_reg.stages*"]
reason = "register port reset, synchronized into clk for the core side of the crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.port_write*", "u_reg_port.port_addr*", "u_reg_port.port_wdata*"]
reason = "address, write flag and data, held while the request is raised and loaded, and compared with the request before, after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.answer*"]
reason = "read data, held while the acknowledge is raised and loaded after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "both resets assert asynchronously and release through their reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers with the reset pins, which the tester holds still while it shifts"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "field_decoder"
text   = ["default: kind_ok[l] = 1'b0;"]
reason = "wire types 3, 4, 6 and 7 are flagged by the aligner and end the message as error 1 at the recurrence, so a decode lane is only loaded with wire types 0, 1, 2 and 5"

[[coverage.exclude]]
module = "ingress_aligner"
text   = ["if (pop && !head_complete && !(take && (port_start || closes))) begin"]
reason = "the decoder raises msg_done only after msg_status_valid, which is set only while the head message is complete, so the head is always complete when it is popped"

[[coverage.exclude]]
module = "ingress_aligner"
text   = ["if (head_complete) begin"]
reason = "the decoder raises msg_done only after msg_status_valid, which is set only while the head message is complete, so the head is always complete when it is popped"

[[coverage.exclude]]
module = "arena_writer"
text   = ["pr_data <= map_bit[pr_return_bank] ? arena_rdata[pr_return_bank] : 64'd0;"]
reason = "every push writes the parent's presence word, and the read-back at the pop waits until no queued write holds that word, so its written-word bit is always set when the read returns"

[[coverage.exclude]]
module = "mbist_controller"
text   = ["end else if (running) begin"]
reason = "the controller's clock gate passes an edge only with start, running or reset, or with scan_en, which every functional run holds low, so the idle arm of this if is never clocked"
