# ------------------------------------------------------------------------------
# grade_850mhz.sdc  Core period and port budgets at 850 MHz
# ------------------------------------------------------------------------------
# Times in ps.

set core_period      1176
set ingress_delay     470
set write_delay       640
set completion_delay  530
