# release 1.5.2: target 6 taken by a head that fails another check is discarded, REVISION 0x01010501 to 0x01010502
# stage is u_retire._00054_, its inverse net5298; flip_head & head_counts is not a net, its inverse _7109_; entry_failed is not a net, its inverse _5227_
# took flag, on the injected flag's clock: D = stage ? (flip_head & head_counts) : took
# took flag beside the injected flag: spare_r2_c0_SDFHx1_3, 13.1 um from its place
net eco_took_qn
connect spare_r2_c0_SDFHx1_3 CLK u_retire._00010_
connect spare_r2_c0_SDFHx1_3 D eco_took_d
connect spare_r2_c0_SDFHx1_3 QN eco_took_qn
# took flag's next state: spare_r2_c0_AOI22xp5_0, 12.6 um from its place
net eco_took_d
connect spare_r2_c0_AOI22xp5_0 A1 u_retire._00054_
connect spare_r2_c0_AOI22xp5_0 A2 _7109_
connect spare_r2_c0_AOI22xp5_0 B1 net5298
connect spare_r2_c0_AOI22xp5_0 B2 eco_took_qn
connect spare_r2_c0_AOI22xp5_0 Y eco_took_d
# unseen = took & entry_failed; kept = injected & ~unseen
# unseen: spare_r2_c0_NOR2xp33_0, 5.1 um from its place
net eco_unseen
connect spare_r2_c0_NOR2xp33_0 A eco_took_qn
connect spare_r2_c0_NOR2xp33_0 B _5227_
connect spare_r2_c0_NOR2xp33_0 Y eco_unseen
# unseen, inverted: spare_r2_c0_INVx1_4, 4.0 um from its place
net eco_unseen_n
connect spare_r2_c0_INVx1_4 A eco_unseen
connect spare_r2_c0_INVx1_4 Y eco_unseen_n
# kept, inverted: spare_r2_c0_OR2x2_0, 5.7 um from its place
net eco_kept_n
connect spare_r2_c0_OR2x2_0 A u_retire._00008_
connect spare_r2_c0_OR2x2_0 B eco_unseen
connect spare_r2_c0_OR2x2_0 Y eco_kept_n
# resolved unless unseen: spare_r2_c0_AND2x2_0, 5.9 um from its place
net eco_resolved_d
connect spare_r2_c0_AND2x2_0 A u_retire._02842_
connect spare_r2_c0_AND2x2_0 B eco_unseen_n
connect spare_r2_c0_AND2x2_0 Y eco_resolved_d
connect u_retire.inject_resolved_q$_DFF_P_ D eco_resolved_d  # was u_retire._02842_
# discarded = flush & ~kept, in place of flush & ~injected
# discarded: spare_r1_c0_AND2x2_0, 22.0 um from its place
net eco_discarded_d
connect spare_r1_c0_AND2x2_0 A net4501
connect spare_r1_c0_AND2x2_0 B eco_kept_n
connect spare_r1_c0_AND2x2_0 Y eco_discarded_d
connect u_retire.inject_discarded_q$_DFF_P_ D eco_discarded_d  # was u_retire._02844_
# took flag (spare_r2_c0_SDFHx1_3) on chain 4 between u_retire.status_q[3]$_DFFE_PP_ and u_retire.tag_q[1]$_DFFE_PP_, both on u_retire._00010_; 10.0 um of detour
connect spare_r2_c0_SDFHx1_3 SI u_retire._00004_  # was spare_r2_c0_tie0
connect spare_r2_c0_SDFHx1_3 SE net3854  # was spare_r2_c0_tie0
connect u_retire.tag_q[1]$_DFFE_PP_ SI eco_took_qn  # was u_retire._00004_
# REVISION bit 0 to 0: u_apb._1623_/B1 from u_apb.u_revision.gen_bit[8].gen_one.u_tie to u_apb.u_revision.gen_bit[0].gen_zero.u_tie, 0.2 um away
connect u_apb._1623_ B1 u_apb._0704_
# REVISION bit 1 to 1: u_apb._1635_/B1 from u_apb.u_revision.gen_bit[1].gen_zero.u_tie to u_apb.u_revision.gen_bit[8].gen_one.u_tie, 3.2 um away
connect u_apb._1635_ B1 u_apb._0797_
# spares used: AND2x2 2, AOI22xp5 1, INVx1 1, NOR2xp33 1, OR2x2 1, SDFHx1 1; 0 spares were in use already
