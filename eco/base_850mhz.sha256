# ------------------------------------------------------------------------------
# base_850mhz.sha256  Final DEF that the 850 MHz patches are written for
# ------------------------------------------------------------------------------
0b4b26f345d997da07bb920a0f5eec956628f6c101e9ea59d4c2d2f624c6fa5f  build/flow/11_final.def
