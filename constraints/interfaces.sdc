# ------------------------------------------------------------------------------
# interfaces.sdc  Port budgets in functional and memory test modes
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, so the mode's
# constraints are read again once the clock tree is built.

source /opt/signoff/sdc.tcl

set core_reference     [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# clk: ingress from the DMA engine
# ------------------------------------------------------------------------------

set ingress_inputs  [get_ports {in_valid in_data[*] in_bytes[*] in_start in_end in_type[*]}]
set ingress_outputs [get_ports {in_ready}]

set_input_delay  {*}$core_reference -max $ingress_delay $ingress_inputs
set_input_delay  {*}$core_reference -min 0              $ingress_inputs
set_output_delay {*}$core_reference -max $ingress_delay $ingress_outputs
set_output_delay {*}$core_reference -min 0              $ingress_outputs

# ------------------------------------------------------------------------------
# clk: write stream to the memory fabric
# ------------------------------------------------------------------------------

set write_inputs  [get_ports {wr_ready}]
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_mask[*]}]

set_input_delay  {*}$core_reference -max $write_delay $write_inputs
set_input_delay  {*}$core_reference -min 0            $write_inputs
set_output_delay {*}$core_reference -max $write_delay $write_outputs
set_output_delay {*}$core_reference -min 0            $write_outputs

# ------------------------------------------------------------------------------
# clk: completion to the RPC scheduler
# ------------------------------------------------------------------------------

set completion_inputs  [get_ports {done_ready}]
set completion_outputs [get_ports {done_valid done_seq[*] done_offset[*] done_length[*] done_type[*] done_status[*]}]

set_input_delay  {*}$core_reference -max $completion_delay $completion_inputs
set_input_delay  {*}$core_reference -min 0                 $completion_inputs
set_output_delay {*}$core_reference -max $completion_delay $completion_outputs
set_output_delay {*}$core_reference -min 0                 $completion_outputs

# ------------------------------------------------------------------------------
# clk: scan and test pins held outside scan shift
# ------------------------------------------------------------------------------

set test_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]

set test_delay [expr {$core_period / 2}]

set_input_delay  {*}$core_reference -max $test_delay $test_inputs
set_input_delay  {*}$core_reference -min 0           $test_inputs
set_output_delay {*}$core_reference -max $test_delay $test_outputs
set_output_delay {*}$core_reference -min 0           $test_outputs

# ------------------------------------------------------------------------------
# reg_clk: register port
# ------------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_reference -max 2500 $register_inputs
set_input_delay  {*}$register_reference -min 0    $register_inputs
set_output_delay {*}$register_reference -max 2500 $register_outputs
set_output_delay {*}$register_reference -min 0    $register_outputs
