# release 1.6.1: target 6 taken by a head that fails another check is discarded, REVISION 0x02010600 to 0x02010601
# stage is net3465, its inverse u_retire._00266_; flip_head & head_counts is not a net, its inverse _6032_; entry_failed is not a net, its inverse net4527
# took flag, on the injected flag's clock: D = stage ? (flip_head & head_counts) : took
# took flag beside the injected flag: spare_r2_c0_SDFHx1_3, 4.4 um from its place
net eco_took_qn
connect spare_r2_c0_SDFHx1_3 CLK u_retire._00013_
connect spare_r2_c0_SDFHx1_3 D eco_took_d
connect spare_r2_c0_SDFHx1_3 QN eco_took_qn
# took flag's next state: spare_r2_c0_AOI22xp5_0, 3.9 um from its place
net eco_took_d
connect spare_r2_c0_AOI22xp5_0 A1 net3465
connect spare_r2_c0_AOI22xp5_0 A2 _6032_
connect spare_r2_c0_AOI22xp5_0 B1 u_retire._00266_
connect spare_r2_c0_AOI22xp5_0 B2 eco_took_qn
connect spare_r2_c0_AOI22xp5_0 Y eco_took_d
# unseen = took & entry_failed; kept = injected & ~unseen
# unseen: spare_r2_c0_NOR2xp33_0, 6.3 um from its place
net eco_unseen
connect spare_r2_c0_NOR2xp33_0 A eco_took_qn
connect spare_r2_c0_NOR2xp33_0 B net4527
connect spare_r2_c0_NOR2xp33_0 Y eco_unseen
# unseen, inverted: spare_r2_c0_INVx1_0, 6.6 um from its place
net eco_unseen_n
connect spare_r2_c0_INVx1_0 A eco_unseen
connect spare_r2_c0_INVx1_0 Y eco_unseen_n
# kept, inverted: spare_r2_c0_OR2x2_0, 7.8 um from its place
net eco_kept_n
connect spare_r2_c0_OR2x2_0 A u_retire._00008_
connect spare_r2_c0_OR2x2_0 B eco_unseen
connect spare_r2_c0_OR2x2_0 Y eco_kept_n
# resolved unless unseen: spare_r2_c0_AND2x2_0, 7.4 um from its place
net eco_resolved_d
connect spare_r2_c0_AND2x2_0 A net4863
connect spare_r2_c0_AND2x2_0 B eco_unseen_n
connect spare_r2_c0_AND2x2_0 Y eco_resolved_d
connect u_retire.inject_resolved_q$_DFF_P_ D eco_resolved_d  # was net4863
# discarded = flush & ~kept, in place of flush & ~injected
# discarded: spare_r1_c0_AND2x2_0, 20.1 um from its place
net eco_discarded_d
connect spare_r1_c0_AND2x2_0 A net4787
connect spare_r1_c0_AND2x2_0 B eco_kept_n
connect spare_r1_c0_AND2x2_0 Y eco_discarded_d
connect u_retire.inject_discarded_q$_DFF_P_ D eco_discarded_d  # was u_retire._02830_
# took flag (spare_r2_c0_SDFHx1_3) on chain 4 between u_retire.has_destination_q$_DFFE_PP_ and u_retire.status_q[3]$_DFFE_PP_, both on u_retire._00013_; 0.4 um of detour
connect spare_r2_c0_SDFHx1_3 SI _4244_  # was spare_r2_c0_tie0
connect spare_r2_c0_SDFHx1_3 SE net3797  # was spare_r2_c0_tie0
connect u_retire.status_q[3]$_DFFE_PP_ SI eco_took_qn  # was _4244_
# REVISION bit 0 to 1: u_apb._1629_/B1 from u_apb.u_revision.gen_bit[0].gen_zero.u_tie to u_apb.u_revision.gen_bit[16].gen_one.u_tie, 5.4 um away
connect u_apb._1629_ B1 u_apb._0875_
# spares used: AND2x2 2, AOI22xp5 1, INVx1 1, NOR2xp33 1, OR2x2 1, SDFHx1 1; 0 spares were in use already
