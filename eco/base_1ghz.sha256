# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz patches are written for
# ------------------------------------------------------------------------------
9f375e8cf92e8063b2fb21936bc2407bec6e92b953a2f4a4afd016e75bccd5b7  build/flow_1ghz/11_final.def
