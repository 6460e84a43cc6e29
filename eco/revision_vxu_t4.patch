# release 1.5.1: REVISION 0x01010500 to 0x01010501
# REVISION bit 0 to 1: u_apb._1623_/B1 from u_apb.u_revision.gen_bit[0].gen_zero.u_tie to u_apb.u_revision.gen_bit[8].gen_one.u_tie, 4.1 um away
connect u_apb._1623_ B1 u_apb._0797_
