# ------------------------------------------------------------------------------
# enum_kind_850mhz.patch  CTRL[2] enum_kind on the 850 MHz spares
# ------------------------------------------------------------------------------
# Gate form of enum_kind_rtl.patch for the final layout of release 3.1 at
# 850 MHz. The patch points, their margins and the spares are given in the
# ECO plan, section 10. Nets written below as an RTL name carry that signal;
# a name ending in _n carries its complement.

# ------------------------------------------------------------------------------
# Register CTRL[2], cluster 45
# ------------------------------------------------------------------------------
# _041312_ is the load select of CTRL.enable (a loading CTRL write, or the
# register reset) and _041313_ its complement. _016702_ is the register reset
# and _000501_ the complement of core_wdata[2].

net u_reg_file.ctrl_enum_kind
net u_reg_file.ctrl_enum_kind_n
net u_reg_file.ctrl_enum_kind_next
net u_reg_file.ctrl_enum_kind_load

# Load value, wdata[2] out of reset
disconnect spare_45_nor2_0 A
disconnect spare_45_nor2_0 B
connect    spare_45_nor2_0 A  _016702_
connect    spare_45_nor2_0 B  _000501_
connect    spare_45_nor2_0 Y  u_reg_file.ctrl_enum_kind_load

# Next state, loaded with CTRL.enable and held otherwise
disconnect spare_45_ao22_0 A1
disconnect spare_45_ao22_0 A2
disconnect spare_45_ao22_0 B1
disconnect spare_45_ao22_0 B2
connect    spare_45_ao22_0 A1 _041312_
connect    spare_45_ao22_0 A2 u_reg_file.ctrl_enum_kind_load
connect    spare_45_ao22_0 B1 u_reg_file.ctrl_enum_kind
connect    spare_45_ao22_0 B2 _041313_
connect    spare_45_ao22_0 Y  u_reg_file.ctrl_enum_kind_next

# Register, on leaf clknet_leaf_102_clk like its scan neighbours
disconnect spare_45_flop_0 D
connect    spare_45_flop_0 D  u_reg_file.ctrl_enum_kind_next
connect    spare_45_flop_0 QN u_reg_file.ctrl_enum_kind_n

disconnect spare_45_inv_0 A
connect    spare_45_inv_0 A  u_reg_file.ctrl_enum_kind_n
connect    spare_45_inv_0 Y  u_reg_file.ctrl_enum_kind

# Scan chain 15, between since_last[4] (QN _004471_) and message_type[24]
disconnect spare_45_flop_0 SE
disconnect spare_45_flop_0 SI
connect    spare_45_flop_0 SE net1505
connect    spare_45_flop_0 SI _004471_
disconnect u_arena.message_type\[24\]$_DFFE_PP_ SI
connect    u_arena.message_type\[24\]$_DFFE_PP_ SI u_reg_file.ctrl_enum_kind_n

# ------------------------------------------------------------------------------
# CTRL read-back of bit 2, cluster 53
# ------------------------------------------------------------------------------
# _046601_ is the complement of read data bit 2 ahead of core_rdata[2], whose
# OAI22 _101359_ loads it on a register read. _029358_ decodes address 0x0001
# and _033462_ is a register read out of reset.

net u_reg_file.ctrl_read_n
net u_reg_file.read_value_2_n

disconnect spare_53_nand2_0 A
disconnect spare_53_nand2_0 B
connect    spare_53_nand2_0 A  _029358_
connect    spare_53_nand2_0 B  _033462_
connect    spare_53_nand2_0 Y  u_reg_file.ctrl_read_n

disconnect spare_53_oa22_0 A1
disconnect spare_53_oa22_0 A2
disconnect spare_53_oa22_0 B1
disconnect spare_53_oa22_0 B2
connect    spare_53_oa22_0 A1 _046601_
connect    spare_53_oa22_0 A2 _046601_
connect    spare_53_oa22_0 B1 u_reg_file.ctrl_enum_kind_n
connect    spare_53_oa22_0 B2 u_reg_file.ctrl_read_n
connect    spare_53_oa22_0 Y  u_reg_file.read_value_2_n

disconnect _101359_ B2
connect    _101359_ B2 u_reg_file.read_value_2_n

# ------------------------------------------------------------------------------
# Lane 0 kind check, clusters 65 and 43
# ------------------------------------------------------------------------------
# _052517_ is the complement of kind_ok[0]. The kind bits of the hit way are
# _052316_ (bit 2), _052314_ (bit 1) and _049470_ (complement of bit 0), and
# _009284_ to _009286_ are the complements of lane 0's wire type bits.

net u_decoder.lane0_wire_type_n
net u_decoder.lane0_enum_n
net u_decoder.lane0_enum
net u_decoder.lane0_kind_6_7_n
net u_decoder.lane0_kind_even_enum_n
net u_decoder.kind_ok_n_lane0

# Enum decoding on, wire type 0 (cluster 65, beside the wire type register)
disconnect spare_65_nand2_0 A
disconnect spare_65_nand2_0 B
connect    spare_65_nand2_0 A  _009284_
connect    spare_65_nand2_0 B  _009285_
connect    spare_65_nand2_0 Y  u_decoder.lane0_wire_type_n

disconnect spare_65_nand2_1 A
disconnect spare_65_nand2_1 B
connect    spare_65_nand2_1 A  _009286_
connect    spare_65_nand2_1 B  u_reg_file.ctrl_enum_kind
connect    spare_65_nand2_1 Y  u_decoder.lane0_enum_n

disconnect spare_65_nor2_0 A
disconnect spare_65_nor2_0 B
connect    spare_65_nor2_0 A  u_decoder.lane0_wire_type_n
connect    spare_65_nor2_0 B  u_decoder.lane0_enum_n
connect    spare_65_nor2_0 Y  u_decoder.lane0_enum

# Kind 6 clears the kind error (cluster 43, beside the kind check)
disconnect spare_43_nand2_0 A
disconnect spare_43_nand2_0 B
connect    spare_43_nand2_0 A  _052316_
connect    spare_43_nand2_0 B  _052314_
connect    spare_43_nand2_0 Y  u_decoder.lane0_kind_6_7_n

disconnect spare_43_nand2_1 A
disconnect spare_43_nand2_1 B
connect    spare_43_nand2_1 A  _049470_
connect    spare_43_nand2_1 B  u_decoder.lane0_enum
connect    spare_43_nand2_1 Y  u_decoder.lane0_kind_even_enum_n

disconnect spare_43_oa22_0 A1
disconnect spare_43_oa22_0 A2
disconnect spare_43_oa22_0 B1
disconnect spare_43_oa22_0 B2
connect    spare_43_oa22_0 A1 u_decoder.lane0_kind_6_7_n
connect    spare_43_oa22_0 A2 u_decoder.lane0_kind_even_enum_n
connect    spare_43_oa22_0 B1 _052517_
connect    spare_43_oa22_0 B2 spare_43_lo
connect    spare_43_oa22_0 Y  u_decoder.kind_ok_n_lane0

disconnect _103235_ A
disconnect _107492_ B
connect    _103235_ A u_decoder.kind_ok_n_lane0
connect    _107492_ B u_decoder.kind_ok_n_lane0

# A LEN field that passes the kind check pushes a frame unless its kind is 4.
# _103238_ (OA21x2) takes that as bit 0 or not bit 2 (_052317_), which holds
# only for the old passing kinds, so kind 6 with enum decoding on wire type 0
# is added to its A2 input. On wire type 0 the LEN path never acts, but the
# equivalence check compares every state.
net u_decoder.lane0_kind_even_enum
net u_decoder.lane0_push_kind

disconnect spare_43_inv_0 A
connect    spare_43_inv_0 A  u_decoder.lane0_kind_even_enum_n
connect    spare_43_inv_0 Y  u_decoder.lane0_kind_even_enum

disconnect spare_43_ao22_0 A1
disconnect spare_43_ao22_0 A2
disconnect spare_43_ao22_0 B1
disconnect spare_43_ao22_0 B2
connect    spare_43_ao22_0 A1 _052314_
connect    spare_43_ao22_0 A2 u_decoder.lane0_kind_even_enum
connect    spare_43_ao22_0 B1 _052317_
connect    spare_43_ao22_0 B2 spare_43_hi
connect    spare_43_ao22_0 Y  u_decoder.lane0_push_kind

disconnect _103238_ A2
connect    _103238_ A2 u_decoder.lane0_push_kind

# ------------------------------------------------------------------------------
# Lane 1 kind check, clusters 28 and 44
# ------------------------------------------------------------------------------
# _046306_ is kind_ok[1]. _043202_ and _043205_ are kind bits 2 and 1 of the
# hit way and _043210_ the complement of bit 0, and
# _009287_ to _009289_ are the complements of lane 1's wire type bits.

net u_decoder.lane1_wire_type_n
net u_decoder.lane1_enum_n
net u_decoder.lane1_enum
net u_decoder.lane1_kind_even_enum_n
net u_decoder.lane1_kind_even_enum
net u_decoder.lane1_kind_4_6_enum_n
net u_decoder.lane1_kind_4_6_enum
net u_decoder.kind_ok_lane1

# Enum decoding on, wire type 0 (cluster 28)
disconnect spare_28_nand2_0 A
disconnect spare_28_nand2_0 B
connect    spare_28_nand2_0 A  _009287_
connect    spare_28_nand2_0 B  _009288_
connect    spare_28_nand2_0 Y  u_decoder.lane1_wire_type_n

disconnect spare_28_nand2_1 A
disconnect spare_28_nand2_1 B
connect    spare_28_nand2_1 A  _009289_
connect    spare_28_nand2_1 B  u_reg_file.ctrl_enum_kind
connect    spare_28_nand2_1 Y  u_decoder.lane1_enum_n

disconnect spare_28_nor2_0 A
disconnect spare_28_nor2_0 B
connect    spare_28_nor2_0 A  u_decoder.lane1_wire_type_n
connect    spare_28_nor2_0 B  u_decoder.lane1_enum_n
connect    spare_28_nor2_0 Y  u_decoder.lane1_enum

# Kind 6 sets kind_ok (cluster 44). Bits 2 and 1 come from their AO21x2
# drivers and not from the inverters behind them, which carry the lane's worst
# path, and bit 1, the later of the two, takes the AO22 directly.
disconnect spare_44_nand2_0 A
disconnect spare_44_nand2_0 B
connect    spare_44_nand2_0 A  _043210_
connect    spare_44_nand2_0 B  u_decoder.lane1_enum
connect    spare_44_nand2_0 Y  u_decoder.lane1_kind_even_enum_n

disconnect spare_44_inv_0 A
connect    spare_44_inv_0 A  u_decoder.lane1_kind_even_enum_n
connect    spare_44_inv_0 Y  u_decoder.lane1_kind_even_enum

disconnect spare_44_nand2_1 A
disconnect spare_44_nand2_1 B
connect    spare_44_nand2_1 A  _043202_
connect    spare_44_nand2_1 B  u_decoder.lane1_kind_even_enum
connect    spare_44_nand2_1 Y  u_decoder.lane1_kind_4_6_enum_n

disconnect spare_44_inv_1 A
connect    spare_44_inv_1 A  u_decoder.lane1_kind_4_6_enum_n
connect    spare_44_inv_1 Y  u_decoder.lane1_kind_4_6_enum

disconnect spare_44_ao22_0 A1
disconnect spare_44_ao22_0 A2
disconnect spare_44_ao22_0 B1
disconnect spare_44_ao22_0 B2
connect    spare_44_ao22_0 A1 _043205_
connect    spare_44_ao22_0 A2 u_decoder.lane1_kind_4_6_enum
connect    spare_44_ao22_0 B1 _046306_
connect    spare_44_ao22_0 B2 spare_44_hi
connect    spare_44_ao22_0 Y  u_decoder.kind_ok_lane1

disconnect _097105_ A
disconnect _111326_ B
disconnect _112655_ A3
connect    _097105_ A  u_decoder.kind_ok_lane1
connect    _111326_ B  u_decoder.kind_ok_lane1
connect    _112655_ A3 u_decoder.kind_ok_lane1
