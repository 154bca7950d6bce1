# ------------------------------------------------------------------------------
# base_dser3.sha256  Final DEF that the three-lane level patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
5cdf59b3e2dc7c6fb8bccaaf299f4f1d65e8b1265b4421c8e22f0f30c50a7515  build/flow3/11_final.def
