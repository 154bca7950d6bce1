# ------------------------------------------------------------------------------
# enum_kind_1ghz.patch  CTRL[2] enum_kind on the 1 GHz spares
# ------------------------------------------------------------------------------
# Gate form of enum_kind_rtl.patch for the final layout of release 3.1 at
# 1 GHz. The patch points, their margins and the spares are given in the ECO
# plan, section 10. Nets written below as an RTL name carry that signal; a name
# ending in _n carries its complement.

# ------------------------------------------------------------------------------
# Register CTRL[2], cluster 45
# ------------------------------------------------------------------------------
# _043436_ is the load select of CTRL.enable (a loading CTRL write, or the
# register reset) and _043437_ its complement. net3963 is the register reset
# and _000501_ the complement of core_wdata[2].

net u_reg_file.ctrl_enum_kind
net u_reg_file.ctrl_enum_kind_n
net u_reg_file.ctrl_enum_kind_next
net u_reg_file.ctrl_enum_kind_load

# Load value, wdata[2] out of reset
disconnect spare_45_nor2_0 A
disconnect spare_45_nor2_0 B
connect    spare_45_nor2_0 A  net3963
connect    spare_45_nor2_0 B  _000501_
connect    spare_45_nor2_0 Y  u_reg_file.ctrl_enum_kind_load

# Next state, loaded with CTRL.enable and held otherwise
disconnect spare_45_ao22_0 A1
disconnect spare_45_ao22_0 A2
disconnect spare_45_ao22_0 B1
disconnect spare_45_ao22_0 B2
connect    spare_45_ao22_0 A1 _043436_
connect    spare_45_ao22_0 A2 u_reg_file.ctrl_enum_kind_load
connect    spare_45_ao22_0 B1 u_reg_file.ctrl_enum_kind
connect    spare_45_ao22_0 B2 _043437_
connect    spare_45_ao22_0 Y  u_reg_file.ctrl_enum_kind_next

# Register, on leaf clknet_leaf_295_clk like its scan neighbours
disconnect spare_45_flop_0 D
connect    spare_45_flop_0 D  u_reg_file.ctrl_enum_kind_next
connect    spare_45_flop_0 QN u_reg_file.ctrl_enum_kind_n

disconnect spare_45_inv_0 A
connect    spare_45_inv_0 A  u_reg_file.ctrl_enum_kind_n
connect    spare_45_inv_0 Y  u_reg_file.ctrl_enum_kind

# Scan chain 15, between since_last[6] (QN _004473_) and since_last[7]
disconnect spare_45_flop_0 SE
disconnect spare_45_flop_0 SI
connect    spare_45_flop_0 SE net2435
connect    spare_45_flop_0 SI _004473_
disconnect u_decoder.since_last\[7\]$_SDFF_PP0_ SI
connect    u_decoder.since_last\[7\]$_SDFF_PP0_ SI u_reg_file.ctrl_enum_kind_n

# ------------------------------------------------------------------------------
# CTRL read-back of bit 2, cluster 52
# ------------------------------------------------------------------------------
# _043451_ is the complement of read data bit 2 ahead of core_rdata[2], taken
# through the inverter _095169_ on a register read. _027787_ is the complement
# of the address decode of 0x0001, net8669 is high in reset or without a
# request, and _009933_ is the complement of core_write. Address 0x0001 is no
# table entry, so these make the CTRL read.

net u_reg_file.ctrl_request
net u_reg_file.ctrl_read_n
net u_reg_file.read_value_2_n

disconnect spare_52_nor2_0 A
disconnect spare_52_nor2_0 B
connect    spare_52_nor2_0 A  _027787_
connect    spare_52_nor2_0 B  net8669
connect    spare_52_nor2_0 Y  u_reg_file.ctrl_request

disconnect spare_52_nand2_0 A
disconnect spare_52_nand2_0 B
connect    spare_52_nand2_0 A  u_reg_file.ctrl_request
connect    spare_52_nand2_0 B  _009933_
connect    spare_52_nand2_0 Y  u_reg_file.ctrl_read_n

disconnect spare_52_oa22_0 A1
disconnect spare_52_oa22_0 A2
disconnect spare_52_oa22_0 B1
disconnect spare_52_oa22_0 B2
connect    spare_52_oa22_0 A1 _043451_
connect    spare_52_oa22_0 A2 spare_52_lo
connect    spare_52_oa22_0 B1 u_reg_file.ctrl_enum_kind_n
connect    spare_52_oa22_0 B2 u_reg_file.ctrl_read_n
connect    spare_52_oa22_0 Y  u_reg_file.read_value_2_n

disconnect _095169_ A
connect    _095169_ A u_reg_file.read_value_2_n

# ------------------------------------------------------------------------------
# Lane 0 kind check, clusters 28 and 50
# ------------------------------------------------------------------------------
# _043073_ is the complement of kind_ok[0], and all three of its loads move to
# the new gate in cluster 50. The load NOR2 _099482_ binds (37.7 ps at SS),
# and its path through presence[18] is relieved by the fanout split below.
# The kind bits of the hit way are _043065_
# (bit 2), _043049_ (bit 1) and _034595_ (complement of bit 0), and _009284_
# to _009286_ are the complements of lane 0's wire type bits.

net u_decoder.lane0_wire_type_n
net u_decoder.lane0_enum_n
net u_decoder.lane0_enum
net u_decoder.lane0_kind_6_7_n
net u_decoder.lane0_kind_even_enum_n
net u_decoder.kind_ok_n_lane0

# Enum decoding on, wire type 0 (cluster 28)
disconnect spare_28_nand2_0 A
disconnect spare_28_nand2_0 B
connect    spare_28_nand2_0 A  _009284_
connect    spare_28_nand2_0 B  _009285_
connect    spare_28_nand2_0 Y  u_decoder.lane0_wire_type_n

disconnect spare_28_nand2_1 A
disconnect spare_28_nand2_1 B
connect    spare_28_nand2_1 A  _009286_
connect    spare_28_nand2_1 B  u_reg_file.ctrl_enum_kind
connect    spare_28_nand2_1 Y  u_decoder.lane0_enum_n

disconnect spare_28_nor2_0 A
disconnect spare_28_nor2_0 B
connect    spare_28_nor2_0 A  u_decoder.lane0_wire_type_n
connect    spare_28_nor2_0 B  u_decoder.lane0_enum_n
connect    spare_28_nor2_0 Y  u_decoder.lane0_enum

# Kind 6 clears the kind error (cluster 50, beside the kind bits)
disconnect spare_50_nand2_0 A
disconnect spare_50_nand2_0 B
connect    spare_50_nand2_0 A  _043065_
connect    spare_50_nand2_0 B  _043049_
connect    spare_50_nand2_0 Y  u_decoder.lane0_kind_6_7_n

disconnect spare_50_nand2_1 A
disconnect spare_50_nand2_1 B
connect    spare_50_nand2_1 A  _034595_
connect    spare_50_nand2_1 B  u_decoder.lane0_enum
connect    spare_50_nand2_1 Y  u_decoder.lane0_kind_even_enum_n

disconnect spare_50_oa22_0 A1
disconnect spare_50_oa22_0 A2
disconnect spare_50_oa22_0 B1
disconnect spare_50_oa22_0 B2
connect    spare_50_oa22_0 A1 u_decoder.lane0_kind_6_7_n
connect    spare_50_oa22_0 A2 u_decoder.lane0_kind_even_enum_n
connect    spare_50_oa22_0 B1 _043073_
connect    spare_50_oa22_0 B2 spare_50_lo
connect    spare_50_oa22_0 Y  u_decoder.kind_ok_n_lane0

disconnect _094810_ A
disconnect _099470_ B
disconnect _099482_ B
connect    _094810_ A u_decoder.kind_ok_n_lane0
connect    _099470_ B u_decoder.kind_ok_n_lane0
connect    _099482_ B u_decoder.kind_ok_n_lane0

# ------------------------------------------------------------------------------
# Lane 1 kind check, clusters 64 and 44
# ------------------------------------------------------------------------------
# The complement of kind_ok[1] is _048955_ = OA21(_019060_, _048950_,
# _048928_), and the lane's kind error _104531_ is an OA211 on the same
# inputs, so the term goes into their shared AND input _048928_. The kind bits
# of the hit way are
# _048824_ (bit 2), _048836_ (bit 1) and _048821_ (complement of bit 0), and
# _009287_ to _009289_ are the complements of lane 1's wire type bits.

net u_decoder.lane1_wire_type_n
net u_decoder.lane1_enum_n
net u_decoder.lane1_enum
net u_decoder.lane1_kind_6_7_n
net u_decoder.lane1_kind_even_enum_n
net u_decoder.lane1_kind_check_b

# Enum decoding on, wire type 0 (cluster 64)
disconnect spare_64_nand2_0 A
disconnect spare_64_nand2_0 B
connect    spare_64_nand2_0 A  _009287_
connect    spare_64_nand2_0 B  _009288_
connect    spare_64_nand2_0 Y  u_decoder.lane1_wire_type_n

disconnect spare_64_nand2_1 A
disconnect spare_64_nand2_1 B
connect    spare_64_nand2_1 A  _009289_
connect    spare_64_nand2_1 B  u_reg_file.ctrl_enum_kind
connect    spare_64_nand2_1 Y  u_decoder.lane1_enum_n

disconnect spare_64_nor2_0 A
disconnect spare_64_nor2_0 B
connect    spare_64_nor2_0 A  u_decoder.lane1_wire_type_n
connect    spare_64_nor2_0 B  u_decoder.lane1_enum_n
connect    spare_64_nor2_0 Y  u_decoder.lane1_enum

# Kind 6 clears the kind error (cluster 44, beside the kind check)
disconnect spare_44_nand2_0 A
disconnect spare_44_nand2_0 B
connect    spare_44_nand2_0 A  _048824_
connect    spare_44_nand2_0 B  _048836_
connect    spare_44_nand2_0 Y  u_decoder.lane1_kind_6_7_n

disconnect spare_44_nand2_1 A
disconnect spare_44_nand2_1 B
connect    spare_44_nand2_1 A  _048821_
connect    spare_44_nand2_1 B  u_decoder.lane1_enum
connect    spare_44_nand2_1 Y  u_decoder.lane1_kind_even_enum_n

disconnect spare_44_oa22_0 A1
disconnect spare_44_oa22_0 A2
disconnect spare_44_oa22_0 B1
disconnect spare_44_oa22_0 B2
connect    spare_44_oa22_0 A1 u_decoder.lane1_kind_6_7_n
connect    spare_44_oa22_0 A2 u_decoder.lane1_kind_even_enum_n
connect    spare_44_oa22_0 B1 _048928_
connect    spare_44_oa22_0 B2 spare_44_lo
connect    spare_44_oa22_0 Y  u_decoder.lane1_kind_check_b

disconnect _100577_ B
disconnect _104531_ C
connect    _100577_ B u_decoder.lane1_kind_check_b
connect    _104531_ C u_decoder.lane1_kind_check_b

# ------------------------------------------------------------------------------
# Fanout split on the presence update, cluster 28
# ------------------------------------------------------------------------------
# rebuffer8994 (BUFx3) drives 33 presence update inputs (net8797, 20.5 fF),
# and the lane 0 kind check reaches presence[18], [26] and [62] through it.
# The inputs with 16 ps of slack or more are moved to two spare buffers beside
# them, driven from the same source _056309_, so that rebuffer8994 keeps only
# the inputs that bind.

net u_decoder.presence_update_0
net u_decoder.presence_update_1

disconnect spare_28_buf_0 A
connect    spare_28_buf_0 A  _056309_
connect    spare_28_buf_0 Y  u_decoder.presence_update_0
disconnect spare_28_buf_1 A
connect    spare_28_buf_1 A  _056309_
connect    spare_28_buf_1 Y  u_decoder.presence_update_1


disconnect _112677_ A2
disconnect _107867_ A2
disconnect _112677_ A3
disconnect _107867_ A3
disconnect _112678_ A1
disconnect _111263_ A1
disconnect _107892_ A1
disconnect _107870_ A1
disconnect _107891_ A1
disconnect _111262_ A1
disconnect _111257_ A1
connect    _112677_ A2 u_decoder.presence_update_0
connect    _107867_ A2 u_decoder.presence_update_0
connect    _112677_ A3 u_decoder.presence_update_0
connect    _107867_ A3 u_decoder.presence_update_0
connect    _112678_ A1 u_decoder.presence_update_0
connect    _111263_ A1 u_decoder.presence_update_0
connect    _107892_ A1 u_decoder.presence_update_0
connect    _107870_ A1 u_decoder.presence_update_0
connect    _107891_ A1 u_decoder.presence_update_0
connect    _111262_ A1 u_decoder.presence_update_0
connect    _111257_ A1 u_decoder.presence_update_0

disconnect _107859_ A1
disconnect _112086_ C2
disconnect _110643_ A1
disconnect _107857_ A1
disconnect _112088_ C2
disconnect _112087_ C2
disconnect _112085_ C2
connect    _107859_ A1 u_decoder.presence_update_1
connect    _112086_ C2 u_decoder.presence_update_1
connect    _110643_ A1 u_decoder.presence_update_1
connect    _107857_ A1 u_decoder.presence_update_1
connect    _112088_ C2 u_decoder.presence_update_1
connect    _112087_ C2 u_decoder.presence_update_1
connect    _112085_ C2 u_decoder.presence_update_1
