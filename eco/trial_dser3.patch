# ------------------------------------------------------------------------------
# trial_dser3.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the three-lane level. The pair leaves the function as it is. Net _022470_
# runs from _078896_/Y to _087379_/B2 beside cluster 56
# (func: setup +735.4 ps at SS, hold +74.5 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_56_inv_0  A
disconnect spare_56_inv_1  A
disconnect _087379_        B2

# Driver into the first inverter, the second inverter into the load
connect spare_56_inv_0  A  _022470_
connect spare_56_inv_0  Y  eco_trial_mid
connect spare_56_inv_1  A  eco_trial_mid
connect spare_56_inv_1  Y  eco_trial_out
connect _087379_        B2 eco_trial_out
