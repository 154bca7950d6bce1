# ------------------------------------------------------------------------------
# base_850mhz.sha256  Final DEF that the 850 MHz patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
4c67634bce0bc449f3e86fb58252e1c3f371ba42a2920eedb45ab959e1d0afd5  build/flow/11_final.def
