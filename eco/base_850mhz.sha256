# ------------------------------------------------------------------------------
# base_850mhz.sha256  Final DEF that the 850 MHz patches are written for
# ------------------------------------------------------------------------------
5666b46eea199a18b626f79ce5a9f5940c008f6f4aca92c8d43558601399dfaf  build/flow/11_final.def
