# ------------------------------------------------------------------------------
# trial_850mhz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# The pair leaves the function as it is. Net _029765_ runs from _081707_/Y to
# _081708_/B2 beside cluster 29. Its margin comes from make eco-margin
# ECO_NET=_029765_ (build/eco/margin_func.txt, margin_mbist.txt and
# margin_shift.txt) on the final layout: setup +573.3 ps at SS and +871.4 ps
# at FF, hold +245.6 ps at SS and +109.1 ps at FF, in each mode.

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_29_inv_0 A
disconnect spare_29_inv_1 A
disconnect _081708_       B2

# Driver into the first inverter, the second inverter into the load
connect spare_29_inv_0 A  _029765_
connect spare_29_inv_0 Y  eco_trial_mid
connect spare_29_inv_1 A  eco_trial_mid
connect spare_29_inv_1 Y  eco_trial_out
connect _081708_       B2 eco_trial_out
