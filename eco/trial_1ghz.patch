# ------------------------------------------------------------------------------
# trial_1ghz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 1 GHz grade. The pair leaves the function as it is. Net _030103_
# runs from _076247_/Y to _076248_/C1 beside cluster 67
# (func: setup +411.7 ps at SS, hold +73.0 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_67_inv_0  A
disconnect spare_67_inv_1  A
disconnect _076248_        C1

# Driver into the first inverter, the second inverter into the load
connect spare_67_inv_0  A  _030103_
connect spare_67_inv_0  Y  eco_trial_mid
connect spare_67_inv_1  A  eco_trial_mid
connect spare_67_inv_1  Y  eco_trial_out
connect _076248_        C1 eco_trial_out
