# ------------------------------------------------------------------------------
# trial_1ghz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 1 GHz grade. The pair leaves the function as it is. Net _036580_
# runs from _087716_/Y to _087717_/B2 beside cluster 08
# (func: setup +466.9 ps at SS, hold +48.4 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_08_inv_0  A
disconnect spare_08_inv_1  A
disconnect _087717_        B2

# Driver into the first inverter, the second inverter into the load
connect spare_08_inv_0  A  _036580_
connect spare_08_inv_0  Y  eco_trial_mid
connect spare_08_inv_1  A  eco_trial_mid
connect spare_08_inv_1  Y  eco_trial_out
connect _087717_        B2 eco_trial_out
