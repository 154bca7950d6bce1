# ------------------------------------------------------------------------------
# trial_850mhz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 850 MHz grade. The pair leaves the function as it is. Net _036757_
# runs from _088610_/Y to _088611_/B2 beside cluster 34
# (func: setup +642.1 ps at SS, hold +50.7 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_34_inv_0  A
disconnect spare_34_inv_1  A
disconnect _088611_        B2

# Driver into the first inverter, the second inverter into the load
connect spare_34_inv_0  A  _036757_
connect spare_34_inv_0  Y  eco_trial_mid
connect spare_34_inv_1  A  eco_trial_mid
connect spare_34_inv_1  Y  eco_trial_out
connect _088611_        B2 eco_trial_out
