# ------------------------------------------------------------------------------
# trial_1ghz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# The pair leaves the function as it is. Net _050502_ runs from _101913_/Y to
# _101914_/B2 beside cluster 38. Its margin comes from make eco-margin
# GRADE=1ghz ECO_NET=_050502_ (build/eco_1ghz/margin_func.txt,
# margin_mbist.txt and margin_shift.txt) on the final layout: setup +458.1 ps
# at SS and +714.1 ps at FF, hold +279.7 ps at SS and +123.1 ps at FF, in each
# mode.

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_38_inv_0 A
disconnect spare_38_inv_1 A
disconnect _101914_       B2

# Driver into the first inverter, the second inverter into the load
connect spare_38_inv_0 A  _050502_
connect spare_38_inv_0 Y  eco_trial_mid
connect spare_38_inv_1 A  eco_trial_mid
connect spare_38_inv_1 Y  eco_trial_out
connect _101914_       B2 eco_trial_out
