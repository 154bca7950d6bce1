# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF.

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

# The memory test select (the controller's running register) holds every SRAM
# multiplexer on its functional side. Its flop has only QN, which carries the
# complement.
set_case_analysis 1 [get_pins {u_mbist.running*/QN}]

# ------------------------------------------------------------------------------
# Environment, interfaces and crossings
# ------------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
