# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz patches are written for
# ------------------------------------------------------------------------------
fc6d437d16fca9e3e235b62829b135e03984836423ed5b212cc4fbbc5f57f050  build/flow_1ghz/11_final.def
