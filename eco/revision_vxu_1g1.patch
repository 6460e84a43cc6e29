# release 1.4.2: REVISION 0x00010401 to 0x00010402, CLEAR on a scan chain
# REVISION bit 0 to 0: u_apb._1487_/A1 from u_apb.u_revision.gen_bit[10].gen_one.u_tie to u_apb.u_revision.gen_bit[0].gen_zero.u_tie, 0.2 um away
connect u_apb._1487_ A1 u_apb._0591_
# REVISION bit 1 to 1: u_apb._1500_/A1 from u_apb.u_revision.gen_bit[1].gen_zero.u_tie to u_apb.u_revision.gen_bit[10].gen_one.u_tie, 2.2 um away
connect u_apb._1500_ A1 u_apb._0568_
# CLEAR (spare_r2_c0_SDFHx1_0) on chain 8 between u_apb.read_data_q[19]$_SDFF_PP0_ and u_apb.inject_done_q$_DFFE_PP_, both on clknet_leaf_0_apb_pclk; 14.2 um of detour
connect spare_r2_c0_SDFHx1_0 SI _0020_  # was spare_r2_c0_tie0
connect spare_r2_c0_SDFHx1_0 SE net3501  # was spare_r2_c0_tie0
connect u_apb.inject_done_q$_DFFE_PP_ SI eco_clear_qn  # was _0020_
