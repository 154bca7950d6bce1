# ------------------------------------------------------------------------------
# base_850mhz.sha256  Final DEF that the 850 MHz grade patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
5918cea67ecc527a31d7f6a38ae957c2b977b71213479d97efaccad3064ab106  build/flow/11_final.def
