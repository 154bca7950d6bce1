# ------------------------------------------------------------------------------
# trial_1ghz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 1 GHz grade. The pair leaves the function as it is. Net _035243_
# runs from _086323_/Y to _086324_/A beside cluster 48
# (func: setup +490.5 ps at SS, hold +57.5 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_48_inv_0  A
disconnect spare_48_inv_1  A
disconnect _086324_        A

# Driver into the first inverter, the second inverter into the load
connect spare_48_inv_0  A  _035243_
connect spare_48_inv_0  Y  eco_trial_mid
connect spare_48_inv_1  A  eco_trial_mid
connect spare_48_inv_1  Y  eco_trial_out
connect _086324_        A  eco_trial_out
