# ------------------------------------------------------------------------------
# trial_1ghz.patch  Spare inverter pair in series on one net
# ------------------------------------------------------------------------------
# The pair leaves the function as it is. Net _016603_ runs from _068274_/Y to
# _078375_/B beside cluster 38. Its margin comes from make eco-margin
# ECO_NET=_016603_ GRADE=1ghz on the final layout of release 3.1
# (func: setup +415.8 ps at SS, hold +56.2 ps at FF).

net eco_trial_mid
net eco_trial_out

# Spare inputs off their tie and the load off the net
disconnect spare_38_inv_0 A
disconnect spare_38_inv_1 A
disconnect _078375_       B

# Driver into the first inverter, the second inverter into the load
connect spare_38_inv_0 A  _016603_
connect spare_38_inv_0 Y  eco_trial_mid
connect spare_38_inv_1 A  eco_trial_mid
connect spare_38_inv_1 Y  eco_trial_out
connect _078375_       B  eco_trial_out
