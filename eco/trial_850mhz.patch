# ------------------------------------------------------------------------------
# trial_850mhz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# The pair leaves the function as it is. Net _020392_ runs from _071204_/Y to
# _101977_/A2 beside cluster 29. Its margin comes from make eco-margin
# ECO_NET=_020392_ on the final layout of release 3.1
# (func: setup +739.2 ps at SS, hold +66.6 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_29_inv_0 A
disconnect spare_29_inv_1 A
disconnect _101977_       A2

# Driver into the first inverter, the second inverter into the load
connect spare_29_inv_0 A  _020392_
connect spare_29_inv_0 Y  eco_trial_mid
connect spare_29_inv_1 A  eco_trial_mid
connect spare_29_inv_1 Y  eco_trial_out
connect _101977_       A2 eco_trial_out
