# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz patches are written for
# ------------------------------------------------------------------------------
# Written by make eco-trial
f582e4a9aca0a610e1c581187dde1b0a90378245ab7f934037e3a5cf7c976678  build/flow_1ghz/11_final.def
