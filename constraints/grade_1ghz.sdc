# ------------------------------------------------------------------------------
# grade_1ghz.sdc  Core period and port budgets at 1 GHz
# ------------------------------------------------------------------------------
# Times in ps. Each port budget keeps its share of the 850 MHz period.

set core_period      1000
set ingress_delay     400
set write_delay       544
set completion_delay  451
