# ------------------------------------------------------------------------------
# merged.sdc  Functional and memory test paths for synthesis and layout
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF. Sign-off reads the three mode files; this one
# lets synthesis and layout close func and mbist in one pass.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

source constraints/grade.sdc

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period 5000         [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off: the reset synchronizers are in use and every scan flop takes its
# functional data.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low, which also leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# Input pins of the macros and the enables of their own clock gates
# A gate's enable is the macro's chip enable after the multiplexer, so the
# rule that holds both sides of the multiplexer idle covers it too. The gates
# are named by their SRAM wrappers (lane 2's stand under g_lane2), because the
# controller's own gate is also a u_clock_gate and its enable, held by running
# alone after the start pulse, must settle in one cycle.
set select_sinks [get_pins -filter "direction == input" {*.u_macro/*
    u_buffer_bank*.u_clock_gate.u_cell/ENA u_type_table.u_clock_gate.u_cell/ENA
    *u_descriptor_l*.u_clock_gate.u_cell/ENA u_frame_ram.u_clock_gate.u_cell/ENA
    u_arena_bank*.u_clock_gate.u_cell/ENA}]

# The memory test select is left free, so both sides of every SRAM multiplexer
# are timed. Its paths into the macros get two cycles: test enables are
# registered a cycle after sequencing starts, and the select falls only after
# the enables and reads have been idle. A testbench assertion holds every macro
# enable idle on both sides of the multiplexers in the cycle after each change
# of the select. Its other paths keep one cycle.
set_multicycle_path -setup 2 -from [get_pins {u_mbist.running*/CLK}] -to $select_sinks
# Hold stays at the edge that launches the change.
set_multicycle_path -hold  1 -from [get_pins {u_mbist.running*/CLK}] -to $select_sinks

# ------------------------------------------------------------------------------
# Environment, interfaces and crossings
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
