# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks are driven by the tester with one waveform, so paths between them
# are timed like paths inside one clock, hold across the lockup latch included.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers with the reset pins.
set_case_analysis 1 [get_ports test_mode]

# Scan enable selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source constraints/environment.sdc

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Every port has 4 ns against the clock of its side of the block.

source /opt/signoff/sdc.tcl

set core_reference     [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_inputs      [get_ports {in_valid in_data[*] in_bytes[*] in_start in_end in_type[*] wr_ready done_ready scan_in[*] scan_en test_mode rst_n}]
set core_outputs     [get_ports {in_ready wr_valid wr_addr[*] wr_data[*] wr_mask[*] done_valid done_seq[*] done_offset[*] done_length[*] done_type[*] done_status[*] scan_out[*]}]

set_input_delay  {*}$core_reference     -max 4000 $core_inputs
set_input_delay  {*}$core_reference     -min 0    $core_inputs
set_output_delay {*}$core_reference     -max 4000 $core_outputs
set_output_delay {*}$core_reference     -min 0    $core_outputs
set_input_delay  {*}$register_reference -max 4000 $register_inputs
set_input_delay  {*}$register_reference -min 0    $register_inputs
set_output_delay {*}$register_reference -max 4000 $register_outputs
set_output_delay {*}$register_reference -min 0    $register_outputs
