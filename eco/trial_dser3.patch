# ------------------------------------------------------------------------------
# trial_dser3.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the three-lane level. The pair leaves the function as it is. Net _046504_
# runs from _112310_/Y to _112311_/B2 beside cluster 48
# (func: setup +614.2 ps at SS, hold +105.4 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_48_inv_0  A
disconnect spare_48_inv_1  A
disconnect _112311_        B2

# Driver into the first inverter, the second inverter into the load
connect spare_48_inv_0  A  _046504_
connect spare_48_inv_0  Y  eco_trial_mid
connect spare_48_inv_1  A  eco_trial_mid
connect spare_48_inv_1  Y  eco_trial_out
connect _112311_        B2 eco_trial_out
