# ------------------------------------------------------------------------------
# trial_850mhz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 850 MHz grade. The pair leaves the function as it is. Net _017013_
# runs from _068528_/Y to _069288_/A1 beside cluster 25
# (func: setup +905.6 ps at SS, hold +53.5 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_25_inv_0  A
disconnect spare_25_inv_1  A
disconnect _069288_        A1

# Driver into the first inverter, the second inverter into the load
connect spare_25_inv_0  A  _017013_
connect spare_25_inv_0  Y  eco_trial_mid
connect spare_25_inv_1  A  eco_trial_mid
connect spare_25_inv_1  Y  eco_trial_out
connect _069288_        A1 eco_trial_out
