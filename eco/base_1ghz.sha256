# ------------------------------------------------------------------------------
# base_1ghz.sha256  Final DEF that the 1 GHz patches are written for
# ------------------------------------------------------------------------------
9bb45e1f2456c787d603c7e5e81eac9c24a9127dba270a1343c485a174abb7b1  build/flow_1ghz/11_final.def
