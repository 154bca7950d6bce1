# ------------------------------------------------------------------------------
# base_850mhz.sha256  Final DEF that the 850 MHz patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
093dc41b07ed9924da8fd2eb60c7a4fd2e5d0028610f7e564087f1c6dab8ed34  build/flow/11_final.def
