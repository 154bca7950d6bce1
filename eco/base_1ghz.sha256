# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
e8868e4b79cc18bf050a18ca45c4f388d02c0b7c9ecb830e5db35f05d662a882  build/flow_1ghz/11_final.def
