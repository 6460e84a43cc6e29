# release 1.4.2: REVISION 0x00010401 to 0x00010402, CLEAR on a scan chain
# REVISION bit 0 to 0: u_apb._1422_/A1 from u_apb.u_revision.gen_bit[10].gen_one.u_tie to u_apb.u_revision.gen_bit[0].gen_zero.u_tie, 0.2 um away
connect u_apb._1422_ A1 u_apb._0540_
# REVISION bit 1 to 1: u_apb._1446_/A1 from u_apb.u_revision.gen_bit[1].gen_zero.u_tie to u_apb.u_revision.gen_bit[10].gen_one.u_tie, 3.4 um away
connect u_apb._1446_ A1 u_apb._0664_
# CLEAR (spare_r2_c0_SDFHx1_0) on chain 8 between u_apb.read_data_q[13]$_SDFF_PP0_ and u_apb.read_data_q[25]$_SDFF_PP0_, both on clknet_leaf_0_apb_pclk; 11.9 um of detour
connect spare_r2_c0_SDFHx1_0 SI _0014_  # was spare_r2_c0_tie0
connect spare_r2_c0_SDFHx1_0 SE net3647  # was spare_r2_c0_tie0
connect u_apb.read_data_q[25]$_SDFF_PP0_ SI eco_clear_qn  # was _0014_
