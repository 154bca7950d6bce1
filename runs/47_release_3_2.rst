.. ----------------------------------------------------------------------------
.. 47_release_3_2.rst  Release 3.2 runs of both grades (runs 47 and 48)
.. ----------------------------------------------------------------------------

Runs 47 and 48: release 3.2
===========================

1 Runs
------

Release 3.2 is commit f5ce9b5. Each grade ran on a clean checkout with an
empty home folder and 8 threads: ``make signoff SIGNOFF_ARGS=--record``, the
850 MHz grade (run 47) and then the 1 GHz grade (run 48), and afterwards
``signoff run`` with ``--release`` on both ECO configurations side by side at
7 jobs. CI ran on a third checkout of the same commit. Each ``make signoff``
rebuilt the release 3.1 layout, matched its digest, ran the round, signed off
the patched layout and ran the 12 own checks.

=============================== ================== ==================
Run                             850 MHz (run 47)   1 GHz (run 48)
=============================== ================== ==================
``make signoff``, time, memory  32.8 min, 12.1 GB  33.1 min, 10.4 GB
release bars, time, memory      32.0 min, 9.6 GB   31.6 min, 9.2 GB
=============================== ================== ==================

The verdict lines were::

    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed
    SIGNOFF PASS dser_eco: 31 passed; not applicable: antenna, rebuilt, levels

    SIGNOFF PASS dser_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed
    SIGNOFF PASS dser_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, levels

and CI ended ``33 passed, 0 failed`` after 12.4 minutes.

2 Figures
---------

The figures of the patched layouts are listed below; section Targets of the
README gives the rest.

============================== ======================= =======================
Figure                         850 MHz                 1 GHz
============================== ======================= =======================
setup at SS (release 3.1)      +29.9 ps (+33.3)        +11.1 ps (+27.1)
hold at FF (release 3.1)       +7.5 ps (+7.5)          +10.9 ps (+10.9)
power at TT                    68.20 mW                72.32 mW
IR drop, VDD and VSS           0.45%, 0.60%            0.50%, 0.60%
cells added, removed, resized, 0, 0, 0, 0              0, 0, 0, 0
moved
nets rerouted (goal)           60 (at most 64)         58 (at most 63)
spares in use                  22                      21
mask layers changed            12 (M2 to M7, V1 to V6) 12 (M2 to M7, V1 to V6)
coverage, lines and branches   99.944%, 99.707%        99.944%, 99.707%
mutants, all and control       28 of 30, 19 of 20      28 of 30, 19 of 20
mutants at the release bars    28 of 30, 19 of 20      28 of 30, 19 of 20
enum kind bench, patched       3 of 3 runs             3 of 3 runs
netlist
============================== ======================= =======================

The mutants are the same with and without the release bars, because the
draw placed none in the new logic; the survivors are mutants 19, 29 and 92 of
released logic. The spare check listed the reach beyond 20 um of four kinds in
each grade (850 MHz: nand2 29.5, ao22 26.7, inv 26.6, oa22 23.8 um; 1 GHz:
nand2 27.8, oa22 27.6, ao22 26.2, buf 20.5 um) and passed. ``make eco-views``
wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode of each
patched layout, and its abstract check passed. ``make eco-masks`` ended::

    masks: base layers, cells and placements unchanged: PASS

in both grades, with M2 to M7 and V1 to V6 changed.

3 Slack through the patched nets
--------------------------------

The tables below were written by ``make eco-margin`` (``scripts/eco_margins.py``)
on the release 3.1 layout and on the patched layout of each checkout. They
come from the layout tool on each stage's extracted wires; setup is at SS and
hold at FF, the corners of the specification's targets.

850 MHz, before::

    net       mode    setup SS    hold SS   setup FF    hold FF
    _016702_  func       492.9      172.6      837.2       74.2
    _016702_  mbist      492.9      172.6      837.2       74.2
    _016702_  shift     9316.9      167.8     9661.2       74.2
    _000501_  func       502.8       66.4      845.1       24.4
    _000501_  mbist      502.8       66.4      845.1       24.4
    _000501_  shift     9326.8       66.4     9669.1       24.4
    _041312_  func       604.5      171.9      870.8       73.3
    _041312_  mbist      393.1      171.9      798.7       73.3
    _041312_  shift     9217.1      171.9     9622.7       73.3
    _041313_  func       604.5      180.7      870.8       77.5
    _041313_  mbist      393.1      180.7      798.7       77.5
    _041313_  shift     9217.1      180.7     9622.7       77.5
    _004471_  func       210.2       93.9      695.2       39.1
    _004471_  mbist      210.2       93.9      695.2       39.1
    _004471_  shift     9034.2       93.9     9519.2       39.1
    _029358_  func       370.5      190.5      743.8       84.9
    _029358_  mbist      370.5      190.5      743.8       84.9
    _029358_  shift     9194.5      190.5     9567.8       84.9
    _033462_  func       332.0      265.4      726.1      127.2
    _033462_  mbist      332.0      265.4      726.1      127.2
    _033462_  shift     9156.0      265.4     9550.1      127.2
    _046601_  func       354.6      182.3      742.8       76.3
    _046601_  mbist      294.5      182.3      738.8       76.3
    _046601_  shift     9118.5      182.3     9562.8       76.3
    _009284_  func       384.0       62.3      743.7       22.1
    _009284_  mbist      384.0       62.3      743.7       22.1
    _009284_  shift     9208.0       62.3     9567.7       22.1
    _009285_  func       394.1      102.9      743.0       41.8
    _009285_  mbist      394.1      102.9      743.0       41.8
    _009285_  shift     9218.1      102.9     9567.0       41.8
    _009286_  func       451.3       78.4      770.3       30.1
    _009286_  mbist      451.3       78.4      770.3       30.1
    _009286_  shift     9275.3       78.4     9594.3       30.1
    _052316_  func       108.8      331.9      453.1      159.8
    _052316_  mbist      108.8      331.9      453.1      159.8
    _052316_  shift     8932.8      331.9     9277.1      159.8
    _052314_  func        92.3      342.1      448.7      166.0
    _052314_  mbist       92.3      342.1      448.7      166.0
    _052314_  shift     8916.3      342.1     9272.7      166.0
    _049470_  func       110.4      326.0      455.1      158.7
    _049470_  mbist      110.4      326.0      455.1      158.7
    _049470_  shift     8934.4      326.0     9279.0      158.7
    _052517_  func        92.3      203.7      448.7      101.2
    _052517_  mbist       92.3      203.7      448.7      101.2
    _052517_  shift     8916.3      203.7     9272.7      101.2
    _052317_  func       122.5      331.9      478.3      159.8
    _052317_  mbist      122.5      331.9      478.3      159.8
    _052317_  shift     8946.5      331.9     9302.3      159.8
    _009287_  func       502.4       66.0      815.9       23.0
    _009287_  mbist      502.4       66.0      815.9       23.0
    _009287_  shift     9326.4       66.0     9639.9       23.0
    _009288_  func       519.2       73.2      825.4       28.1
    _009288_  mbist      519.2       73.2      825.4       28.1
    _009288_  shift     9343.2       73.2     9649.4       28.1
    _009289_  func       535.9       73.3      833.3       27.7
    _009289_  mbist      535.9       73.3      833.3       27.7
    _009289_  shift     9359.9       73.3     9657.2       27.7
    _043202_  func       106.6      324.1      477.3      167.8
    _043202_  mbist      106.6      324.1      477.3      167.8
    _043202_  shift     8930.6      324.1     9301.3      167.8
    _043205_  func        92.4      320.9      471.4      166.5
    _043205_  mbist       92.4      320.9      471.4      166.5
    _043205_  shift     8916.4      320.9     9295.4      166.5
    _043210_  func       117.9      321.2      489.5      164.2
    _043210_  mbist      117.9      321.2      489.5      164.2
    _043210_  shift     8941.9      321.2     9313.5      164.2
    _046306_  func        92.4      171.8      471.4       70.4
    _046306_  mbist       92.4      171.8      471.4       70.4
    _046306_  shift     8916.4      172.8     9295.4       70.8
    slack in ps; - where no path is timed in the mode

850 MHz, after::

    net                               mode    setup SS    hold SS   setup FF    hold FF
    _016702_                          func       481.1      179.9      832.0       77.0
    _016702_                          mbist      481.1      179.9      832.0       77.0
    _016702_                          shift     9305.1      175.1     9656.0       77.0
    _000501_                          func       459.0       89.8      827.4       35.3
    _000501_                          mbist      459.0       89.8      827.4       35.3
    _000501_                          shift     9283.0       89.8     9651.4       35.3
    _041312_                          func       484.7      187.8      821.6       80.7
    _041312_                          mbist      338.3      187.8      774.4       80.7
    _041312_                          shift     9162.3      187.8     9598.4       80.7
    _041313_                          func       484.7      228.7      821.6       98.2
    _041313_                          mbist      338.3      228.7      774.4       98.2
    _041313_                          shift     9162.3      228.7     9598.4       98.2
    _004471_                          func       211.3       92.6      695.7       38.6
    _004471_                          mbist      211.3       92.6      695.7       38.6
    _004471_                          shift     9035.3       92.6     9519.7       38.6
    _029358_                          func       274.3      243.6      712.9      109.4
    _029358_                          mbist      274.3      243.6      712.9      109.4
    _029358_                          shift     9098.3      243.6     9536.9      109.4
    _033462_                          func       293.3      201.5      710.9       95.7
    _033462_                          mbist      293.3      201.5      710.9       95.7
    _033462_                          shift     9117.3      201.5     9534.9       95.7
    _046601_                          func       274.3      198.8      710.9       84.0
    _046601_                          mbist      234.3      198.8      710.8       84.0
    _046601_                          shift     9058.3      198.8     9534.8       84.0
    _009284_                          func       311.4       76.0      710.0       29.0
    _009284_                          mbist      311.4       76.0      710.0       29.0
    _009284_                          shift     9135.4       76.0     9534.0       29.0
    _009285_                          func       318.4      105.8      716.3       43.8
    _009285_                          mbist      318.4      105.8      716.3       43.8
    _009285_                          shift     9142.4      105.8     9540.3       43.8
    _009286_                          func       309.9      105.6      711.4       43.6
    _009286_                          mbist      309.9      105.6      711.4       43.6
    _009286_                          shift     9133.9      105.6     9535.4       43.6
    _052316_                          func        55.7      369.5      429.1      174.7
    _052316_                          mbist       55.7      369.5      429.1      174.7
    _052316_                          shift     8879.7      369.5     9253.1      174.7
    _052314_                          func        33.5      361.9      421.3      170.1
    _052314_                          mbist       33.5      361.9      421.3      170.1
    _052314_                          shift     8857.5      361.9     9245.3      170.1
    _049470_                          func        48.7      340.1      427.1      165.6
    _049470_                          mbist       48.7      340.1      427.1      165.6
    _049470_                          shift     8872.7      340.1     9251.1      165.6
    _052517_                          func        33.5      267.2      421.3      130.3
    _052517_                          mbist       33.5      267.2      421.3      130.3
    _052517_                          shift     8857.5      267.2     9245.3      130.3
    _052317_                          func        75.3      386.3      444.4      185.7
    _052317_                          mbist       75.3      386.3      444.4      185.7
    _052317_                          shift     8899.3      386.3     9268.4      185.7
    _009287_                          func       338.5       89.0      743.9       34.0
    _009287_                          mbist      338.5       89.0      743.9       34.0
    _009287_                          shift     9162.5       89.0     9567.9       34.0
    _009288_                          func       340.9       99.5      744.5       40.3
    _009288_                          mbist      340.9       99.5      744.5       40.3
    _009288_                          shift     9164.9       99.5     9568.5       40.3
    _009289_                          func       331.5      102.6      740.0       41.7
    _009289_                          mbist      331.5      102.6      740.0       41.7
    _009289_                          shift     9155.5      102.6     9564.0       41.7
    _043202_                          func        24.2      329.5      439.0      170.7
    _043202_                          mbist       24.2      329.5      439.0      170.7
    _043202_                          shift     8848.2      329.5     9263.0      170.7
    _043205_                          func        12.0      324.3      434.6      168.2
    _043205_                          mbist       12.0      324.3      434.6      168.2
    _043205_                          shift     8836.0      324.3     9258.6      168.2
    _043210_                          func        29.9      325.5      446.5      167.0
    _043210_                          mbist       29.9      325.5      446.5      167.0
    _043210_                          shift     8853.9      325.5     9270.5      167.0
    _046306_                          func        12.0      260.1      434.6      112.4
    _046306_                          mbist       12.0      260.1      434.6      112.4
    _046306_                          shift     8836.0      261.0     9258.6      112.8
    u_reg_file.ctrl_enum_kind         func       172.0      266.6      655.8      109.1
    u_reg_file.ctrl_enum_kind         mbist      172.0      266.6      655.8      109.1
    u_reg_file.ctrl_enum_kind         shift     8996.0      266.6     9479.8      109.1
    u_reg_file.ctrl_enum_kind_n       func       172.0      123.0      655.8       52.7
    u_reg_file.ctrl_enum_kind_n       mbist      172.0      123.0      655.8       52.7
    u_reg_file.ctrl_enum_kind_n       shift     8996.0      123.0     9479.8       52.7
    u_reg_file.ctrl_enum_kind_next    func       486.6      138.2      821.6       59.0
    u_reg_file.ctrl_enum_kind_next    mbist      340.2      138.2      774.4       59.0
    u_reg_file.ctrl_enum_kind_next    shift     9164.2      138.2     9598.4       59.0
    u_reg_file.ctrl_enum_kind_load    func       816.3      138.2      988.0       59.0
    u_reg_file.ctrl_enum_kind_load    mbist      816.3      138.2      988.0       59.0
    u_reg_file.ctrl_enum_kind_load    shift     9640.3      138.2     9812.0       59.0
    u_reg_file.ctrl_read_n            func       580.8      201.5      864.2       95.7
    u_reg_file.ctrl_read_n            mbist      580.8      201.5      864.2       95.7
    u_reg_file.ctrl_read_n            shift     9404.8      201.5     9688.2       95.7
    u_reg_file.read_value_2_n         func       274.3      168.0      710.9       65.9
    u_reg_file.read_value_2_n         mbist      234.3      168.0      710.8       65.9
    u_reg_file.read_value_2_n         shift     9058.3      168.0     9534.8       65.9
    u_decoder.lane0_wire_type_n       func       318.4      295.6      716.3      136.4
    u_decoder.lane0_wire_type_n       mbist      318.4      295.6      716.3      136.4
    u_decoder.lane0_wire_type_n       shift     9142.4      295.6     9540.3      136.4
    u_decoder.lane0_enum_n            func       172.0      330.8      655.8      153.1
    u_decoder.lane0_enum_n            mbist      172.0      330.8      655.8      153.1
    u_decoder.lane0_enum_n            shift     8996.0      330.8     9479.8      153.1
    u_decoder.lane0_enum              func       172.0      295.6      655.8      136.4
    u_decoder.lane0_enum              mbist      172.0      295.6      655.8      136.4
    u_decoder.lane0_enum              shift     8996.0      295.6     9479.8      136.4
    u_decoder.lane0_kind_6_7_n        func        97.7      365.9      456.3      173.7
    u_decoder.lane0_kind_6_7_n        mbist       97.7      365.9      456.3      173.7
    u_decoder.lane0_kind_6_7_n        shift     8921.7      365.9     9280.3      173.7
    u_decoder.lane0_kind_even_enum_n  func        61.4      295.6      439.4      136.4
    u_decoder.lane0_kind_even_enum_n  mbist       61.4      295.6      439.4      136.4
    u_decoder.lane0_kind_even_enum_n  shift     8885.4      295.6     9263.4      136.4
    u_decoder.kind_ok_n_lane0         func        33.5      267.2      421.3      130.3
    u_decoder.kind_ok_n_lane0         mbist       33.5      267.2      421.3      130.3
    u_decoder.kind_ok_n_lane0         shift     8857.5      267.2     9245.3      130.3
    u_decoder.lane0_kind_even_enum    func        61.4      322.5      439.4      149.8
    u_decoder.lane0_kind_even_enum    mbist       61.4      322.5      439.4      149.8
    u_decoder.lane0_kind_even_enum    shift     8885.4      322.5     9263.4      149.8
    u_decoder.lane0_push_kind         func        61.4      322.5      439.4      149.8
    u_decoder.lane0_push_kind         mbist       61.4      322.5      439.4      149.8
    u_decoder.lane0_push_kind         shift     8885.4      322.5     9263.4      149.8
    u_decoder.lane1_wire_type_n       func       338.5      392.8      743.9      172.1
    u_decoder.lane1_wire_type_n       mbist      338.5      392.8      743.9      172.1
    u_decoder.lane1_wire_type_n       shift     9162.5      393.7     9567.9      172.4
    u_decoder.lane1_enum_n            func       188.9      399.3      679.6      175.1
    u_decoder.lane1_enum_n            mbist      188.9      399.3      679.6      175.1
    u_decoder.lane1_enum_n            shift     9012.9      400.2     9503.6      175.4
    u_decoder.lane1_enum              func       188.9      392.8      679.6      172.1
    u_decoder.lane1_enum              mbist      188.9      392.8      679.6      172.1
    u_decoder.lane1_enum              shift     9012.9      393.7     9503.6      172.4
    u_decoder.lane1_kind_even_enum_n  func        59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_even_enum_n  mbist       59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_even_enum_n  shift     8883.9      393.7     9286.5      172.4
    u_decoder.lane1_kind_even_enum    func        59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_even_enum    mbist       59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_even_enum    shift     8883.9      393.7     9286.5      172.4
    u_decoder.lane1_kind_4_6_enum_n   func        59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_4_6_enum_n   mbist       59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_4_6_enum_n   shift     8883.9      393.7     9286.5      172.4
    u_decoder.lane1_kind_4_6_enum     func        59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_4_6_enum     mbist       59.9      392.8      462.5      172.1
    u_decoder.lane1_kind_4_6_enum     shift     8883.9      393.7     9286.5      172.4
    u_decoder.kind_ok_lane1           func        12.0      260.1      434.6      112.4
    u_decoder.kind_ok_lane1           mbist       12.0      260.1      434.6      112.4
    u_decoder.kind_ok_lane1           shift     8836.0      261.0     9258.6      112.8
    slack in ps; - where no path is timed in the mode

1 GHz, before::

    net       mode    setup SS    hold SS   setup FF    hold FF
    net3963   func       340.9      184.4      647.5       87.6
    net3963   mbist      340.9      184.4      647.5       87.6
    net3963   shift     9340.9      184.4     9647.5       87.6
    _000501_  func       250.3       78.1      636.6       29.2
    _000501_  mbist      250.3       78.1      636.6       29.2
    _000501_  shift     9250.3       78.1     9636.6       29.2
    _043436_  func       459.0      158.1      709.1       67.4
    _043436_  mbist      345.2      158.1      669.4       67.4
    _043436_  shift     9345.2      158.1     9669.4       67.4
    _043437_  func       459.0      158.1      709.1       67.4
    _043437_  mbist      345.2      158.1      669.4       67.4
    _043437_  shift     9345.2      158.1     9669.4       67.4
    _004473_  func       223.1       68.5      577.7       24.5
    _004473_  mbist      223.1       68.5      577.7       24.5
    _004473_  shift     9223.1       68.5     9577.7       24.5
    _027787_  func       274.7      222.0      619.2      101.3
    _027787_  mbist      274.7      222.0      619.2      101.3
    _027787_  shift     9274.7      222.0     9619.2      101.3
    net8669   func       277.3      271.2      604.6      130.0
    net8669   mbist      277.3      271.2      604.6      130.0
    net8669   shift     9277.3      271.2     9604.6      130.0
    _009933_  func       299.7       85.8      625.8       33.9
    _009933_  mbist      299.7       85.8      625.8       33.9
    _009933_  shift     9299.7       85.8     9625.8       33.9
    _043451_  func       256.3      164.3      600.6       69.1
    _043451_  mbist      256.3      164.3      600.6       69.1
    _043451_  shift     9256.3      164.3     9600.6       69.1
    _009284_  func       267.1       61.9      598.7       21.7
    _009284_  mbist      267.1       61.9      598.7       21.7
    _009284_  shift     9267.1       61.9     9598.7       21.7
    _009285_  func       276.1       93.8      600.0       37.2
    _009285_  mbist      276.1       93.8      600.0       37.2
    _009285_  shift     9276.1       93.8     9600.0       37.2
    _009286_  func       301.8       64.1      617.0       22.5
    _009286_  mbist      301.8       64.1      617.0       22.5
    _009286_  shift     9301.8       64.1     9617.0       22.5
    _043065_  func        51.0      273.7      347.6      144.0
    _043065_  mbist       51.0      273.7      347.6      144.0
    _043065_  shift     9051.0      273.7     9347.6      144.0
    _043049_  func        49.4      275.9      345.7      145.9
    _043049_  mbist       49.4      275.9      345.7      145.9
    _043049_  shift     9049.4      275.9     9345.7      145.9
    _034595_  func        62.0      278.0      351.7      143.2
    _034595_  mbist       62.0      278.0      351.7      143.2
    _034595_  shift     9062.0      278.0     9351.7      143.2
    _043073_  func        37.7      195.5      341.8       93.6
    _043073_  mbist       37.7      195.5      341.8       93.6
    _043073_  shift     9037.7      195.5     9341.8       93.6
    _009287_  func       397.7       78.2      671.1       29.5
    _009287_  mbist      397.7       78.2      671.1       29.5
    _009287_  shift     9397.7       78.2     9671.1       29.5
    _009288_  func       390.9       80.0      668.9       29.9
    _009288_  mbist      390.9       80.0      668.9       29.9
    _009288_  shift     9390.9       80.0     9668.9       29.9
    _009289_  func       389.8       60.4      666.7       19.6
    _009289_  mbist      389.8       60.4      666.7       19.6
    _009289_  shift     9389.8       60.4     9666.7       19.6
    _048824_  func        81.4      309.4      351.2      155.7
    _048824_  mbist       81.4      309.4      351.2      155.7
    _048824_  shift     9081.4      309.7     9351.2      155.8
    _048836_  func        94.1      319.6      359.3      166.2
    _048836_  mbist       94.1      319.6      359.3      166.2
    _048836_  shift     9094.1      320.0     9359.3      166.3
    _048821_  func        88.8      311.0      354.8      156.4
    _048821_  mbist       88.8      311.0      354.8      156.4
    _048821_  shift     9088.8      311.4     9354.8      156.5
    _048928_  func       107.7      212.9      366.0       96.5
    _048928_  mbist      107.7      212.9      366.0       96.5
    _048928_  shift     9107.7      213.3     9366.0       96.6
    _056309_  func        34.1      259.6      334.0      126.7
    _056309_  mbist       34.1      259.6      334.0      126.7
    _056309_  shift     9034.1      259.6     9334.0      126.7
    net8797   func        34.1      301.4      334.0      147.9
    net8797   mbist       34.1      301.4      334.0      147.9
    net8797   shift     9034.1      301.4     9334.0      147.9
    slack in ps; - where no path is timed in the mode

1 GHz, after::

    net                               mode    setup SS    hold SS   setup FF    hold FF
    net3963                           func       306.4      188.2      628.4       89.2
    net3963                           mbist      306.4      188.2      628.4       89.2
    net3963                           shift     9306.4      188.2     9628.4       89.2
    _000501_                          func       208.7      102.2      619.9       41.1
    _000501_                          mbist      208.7      102.2      619.9       41.1
    _000501_                          shift     9208.7      102.2     9619.9       41.1
    _043436_                          func       415.8      164.0      691.7       71.7
    _043436_                          mbist      305.5      164.0      651.5       71.7
    _043436_                          shift     9305.5      164.0     9651.5       71.7
    _043437_                          func       415.8      183.8      691.7       78.6
    _043437_                          mbist      305.5      183.8      651.5       78.6
    _043437_                          shift     9305.5      183.8     9651.5       78.6
    _004473_                          func       223.3       67.9      578.1       24.2
    _004473_                          mbist      223.3       67.9      578.1       24.2
    _004473_                          shift     9223.3       67.9     9578.1       24.2
    _027787_                          func       238.5      262.0      602.2      116.9
    _027787_                          mbist      238.5      262.0      602.2      116.9
    _027787_                          shift     9238.5      262.0     9602.2      116.9
    net8669                           func       252.4      226.9      590.0      104.2
    net8669                           mbist      252.4      226.9      590.0      104.2
    net8669                           shift     9252.4      226.9     9590.0      104.2
    _009933_                          func       239.4      118.1      601.1       50.6
    _009933_                          mbist      239.4      118.1      601.1       50.6
    _009933_                          shift     9239.4      118.1     9601.1       50.6
    _043451_                          func       195.0      215.6      571.0       93.5
    _043451_                          mbist      195.0      215.6      571.0       93.5
    _043451_                          shift     9195.0      215.6     9571.0       93.5
    _009284_                          func       159.9      103.5      541.3       41.9
    _009284_                          mbist      159.9      103.5      541.3       41.9
    _009284_                          shift     9159.9      103.5     9541.3       41.9
    _009285_                          func       195.4      121.7      552.3       52.3
    _009285_                          mbist      195.4      121.7      552.3       52.3
    _009285_                          shift     9195.4      121.7     9552.3       52.3
    _009286_                          func       193.6      108.0      561.1       44.1
    _009286_                          mbist      193.6      108.0      561.1       44.1
    _009286_                          shift     9193.6      108.0     9561.1       44.1
    _043065_                          func        11.0      280.8      318.1      147.6
    _043065_                          mbist       11.0      280.8      318.1      147.6
    _043065_                          shift     9011.0      280.8     9318.1      147.6
    _043049_                          func         1.0      281.5      317.6      149.7
    _043049_                          mbist        1.0      281.5      317.6      149.7
    _043049_                          shift     9001.0      281.5     9317.6      149.7
    _034595_                          func        10.5      313.9      321.4      154.2
    _034595_                          mbist       10.5      313.9      321.4      154.2
    _034595_                          shift     9010.5      313.9     9321.4      154.2
    _043073_                          func         1.0      310.7      316.6      143.7
    _043073_                          mbist        1.0      310.7      316.6      143.7
    _043073_                          shift     9001.0      310.7     9316.6      143.7
    _009287_                          func       264.1      115.0      613.4       48.4
    _009287_                          mbist      264.1      115.0      613.4       48.4
    _009287_                          shift     9264.1      115.0     9613.4       48.4
    _009288_                          func       251.2      121.3      611.3       51.5
    _009288_                          mbist      251.2      121.3      611.3       51.5
    _009288_                          shift     9251.2      121.3     9611.3       51.5
    _009289_                          func       284.4       85.4      617.2       32.2
    _009289_                          mbist      284.4       85.4      617.2       32.2
    _009289_                          shift     9284.4       85.4     9617.2       32.2
    _048824_                          func        54.9      319.9      338.3      165.5
    _048824_                          mbist       54.9      319.9      338.3      165.5
    _048824_                          shift     9054.9      319.9     9338.3      165.6
    _048836_                          func        46.1      326.1      334.3      176.0
    _048836_                          mbist       46.1      326.1      334.3      176.0
    _048836_                          shift     9046.1      326.1     9334.3      176.0
    _048821_                          func        31.6      336.0      332.0      173.9
    _048821_                          mbist       31.6      336.0      332.0      173.9
    _048821_                          shift     9031.6      336.1     9332.0      173.9
    _048928_                          func        31.6      304.7      332.0      137.2
    _048928_                          mbist       31.6      304.7      332.0      137.2
    _048928_                          shift     9031.6      305.0     9332.0      137.3
    _056309_                          func         1.0      267.3      323.9      130.2
    _056309_                          mbist        1.0      267.3      323.9      130.2
    _056309_                          shift     9001.0      267.3     9323.9      130.2
    net8797                           func         1.0      301.8      323.9      147.6
    net8797                           mbist        1.0      301.8      323.9      147.6
    net8797                           shift     9001.0      301.8     9323.9      147.6
    u_reg_file.ctrl_enum_kind         func       112.4      223.3      517.9       93.4
    u_reg_file.ctrl_enum_kind         mbist      112.4      223.3      517.9       93.4
    u_reg_file.ctrl_enum_kind         shift     9112.4      223.3     9517.9       93.4
    u_reg_file.ctrl_enum_kind_n       func       112.4      107.8      517.9       44.1
    u_reg_file.ctrl_enum_kind_n       mbist      112.4      107.8      517.9       44.1
    u_reg_file.ctrl_enum_kind_n       shift     9112.4      107.8     9517.9       44.1
    u_reg_file.ctrl_enum_kind_next    func       426.3      138.9      693.7       56.3
    u_reg_file.ctrl_enum_kind_next    mbist      306.5      138.9      651.5       56.3
    u_reg_file.ctrl_enum_kind_next    shift     9306.5      138.9     9651.5       56.3
    u_reg_file.ctrl_enum_kind_load    func       622.1      138.9      798.0       56.3
    u_reg_file.ctrl_enum_kind_load    mbist      622.1      138.9      798.0       56.3
    u_reg_file.ctrl_enum_kind_load    shift     9622.1      138.9     9798.0       56.3
    u_reg_file.ctrl_request           func       411.4      226.9      686.1      104.2
    u_reg_file.ctrl_request           mbist      411.4      226.9      686.1      104.2
    u_reg_file.ctrl_request           shift     9411.4      226.9     9686.1      104.2
    u_reg_file.ctrl_read_n            func       411.4      207.9      686.1       95.3
    u_reg_file.ctrl_read_n            mbist      411.4      207.9      686.1       95.3
    u_reg_file.ctrl_read_n            shift     9411.4      207.9     9686.1       95.3
    u_reg_file.read_value_2_n         func       195.0      174.7      571.0       75.0
    u_reg_file.read_value_2_n         mbist      195.0      174.7      571.0       75.0
    u_reg_file.read_value_2_n         shift     9195.0      174.7     9571.0       75.0
    u_decoder.lane0_wire_type_n       func       206.1      319.6      562.4      141.0
    u_decoder.lane0_wire_type_n       mbist      206.1      319.6      562.4      141.0
    u_decoder.lane0_wire_type_n       shift     9206.1      319.6     9562.4      141.0
    u_decoder.lane0_enum_n            func       112.4      349.7      517.9      157.2
    u_decoder.lane0_enum_n            mbist      112.4      349.7      517.9      157.2
    u_decoder.lane0_enum_n            shift     9112.4      349.7     9517.9      157.2
    u_decoder.lane0_enum              func       112.4      319.6      517.9      141.0
    u_decoder.lane0_enum              mbist      112.4      319.6      517.9      141.0
    u_decoder.lane0_enum              shift     9112.4      319.6     9517.9      141.0
    u_decoder.lane0_kind_6_7_n        func        47.4      316.9      343.1      157.7
    u_decoder.lane0_kind_6_7_n        mbist       47.4      316.9      343.1      157.7
    u_decoder.lane0_kind_6_7_n        shift     9047.4      316.9     9343.1      157.7
    u_decoder.lane0_kind_even_enum_n  func        42.4      313.9      338.9      141.0
    u_decoder.lane0_kind_even_enum_n  mbist       42.4      313.9      338.9      141.0
    u_decoder.lane0_kind_even_enum_n  shift     9042.4      313.9     9338.9      141.0
    u_decoder.kind_ok_n_lane0         func         1.0      310.7      316.6      141.0
    u_decoder.kind_ok_n_lane0         mbist        1.0      310.7      316.6      141.0
    u_decoder.kind_ok_n_lane0         shift     9001.0      310.7     9316.6      141.0
    u_decoder.lane1_wire_type_n       func       251.2      374.3      611.3      169.6
    u_decoder.lane1_wire_type_n       mbist      251.2      374.3      611.3      169.6
    u_decoder.lane1_wire_type_n       shift     9251.2      374.6     9611.3      169.8
    u_decoder.lane1_enum_n            func       194.2      310.0      572.4      138.2
    u_decoder.lane1_enum_n            mbist      194.2      310.0      572.4      138.2
    u_decoder.lane1_enum_n            shift     9194.2      310.3     9572.4      138.2
    u_decoder.lane1_enum              func       194.2      310.0      572.4      138.2
    u_decoder.lane1_enum              mbist      194.2      310.0      572.4      138.2
    u_decoder.lane1_enum              shift     9194.2      310.3     9572.4      138.2
    u_decoder.lane1_kind_6_7_n        func        67.6      354.1      349.7      180.9
    u_decoder.lane1_kind_6_7_n        mbist       67.6      354.1      349.7      180.9
    u_decoder.lane1_kind_6_7_n        shift     9067.6      354.4     9349.7      181.0
    u_decoder.lane1_kind_even_enum_n  func        66.5      310.0      347.6      138.2
    u_decoder.lane1_kind_even_enum_n  mbist       66.5      310.0      347.6      138.2
    u_decoder.lane1_kind_even_enum_n  shift     9066.5      310.3     9347.6      138.2
    u_decoder.lane1_kind_check_b      func        31.6      304.7      332.0      137.2
    u_decoder.lane1_kind_check_b      mbist       31.6      304.7      332.0      137.2
    u_decoder.lane1_kind_check_b      shift     9031.6      305.0     9332.0      137.3
    u_decoder.presence_update_0       func         6.5      312.6      325.6      149.7
    u_decoder.presence_update_0       mbist        6.5      312.6      325.6      149.7
    u_decoder.presence_update_0       shift     9006.5      312.6     9325.6      149.7
    u_decoder.presence_update_1       func        24.6      314.8      335.4      151.1
    u_decoder.presence_update_1       mbist       24.6      314.8      335.4      151.1
    u_decoder.presence_update_1       shift     9024.6      314.8     9335.4      151.1
    slack in ps; - where no path is timed in the mode

4 Not run
---------

The release runs did not run the liberty readback of the patched views, and
the sustained-rate window power was not measured again. ``make eco-masks-bad``
ran only at 850 MHz, in the development of the comparison.
