# ------------------------------------------------------------------------------
# base_dser3.sha256  Final DEF that the three-lane level patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
98efea84f94b6cbe2a575bbc2d6c3b5f7f397472fd023705613671aa9dd4fe67  build/flow3/11_final.def
