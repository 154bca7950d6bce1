# ------------------------------------------------------------------------------
# trial_850mhz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# Written by flow/eco_trial.tcl (make eco-trial) from the final layout of
# the 850 MHz grade. The pair leaves the function as it is. Net _020284_
# runs from _063804_/Y to _098888_/B1 beside cluster 51
# (func: setup +912.2 ps at SS, hold +59.5 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_51_inv_0  A
disconnect spare_51_inv_1  A
disconnect _098888_        B1

# Driver into the first inverter, the second inverter into the load
connect spare_51_inv_0  A  _020284_
connect spare_51_inv_0  Y  eco_trial_mid
connect spare_51_inv_1  A  eco_trial_mid
connect spare_51_inv_1  Y  eco_trial_out
connect _098888_        B1 eco_trial_out
