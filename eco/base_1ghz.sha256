# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz grade patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
bbc82e0588bb8a5def7bff0c88db555932342ee5b6c51d2873f5ba6a93e0906f  build/flow_1ghz/11_final.def
