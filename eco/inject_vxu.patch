# release 1.4.3: target 6 taken by a head that fails another check is discarded, REVISION 0x00010402 to 0x00010403
# stage is u_retire._00283_, its inverse net3488; flip_head & head_counts is not a net, its inverse _6813_; entry_failed is not a net, its inverse net2844
# took flag, on the injected flag's clock: D = stage ? (flip_head & head_counts) : took
# took flag beside the injected flag: spare_r3_c1_SDFHx1_2, 12.6 um from its place
net eco_took_qn
connect spare_r3_c1_SDFHx1_2 CLK u_retire._00013_
connect spare_r3_c1_SDFHx1_2 D eco_took_d
connect spare_r3_c1_SDFHx1_2 QN eco_took_qn
# took flag's next state: spare_r2_c1_AOI22xp5_2, 20.6 um from its place
net eco_took_d
connect spare_r2_c1_AOI22xp5_2 A1 u_retire._00283_
connect spare_r2_c1_AOI22xp5_2 A2 _6813_
connect spare_r2_c1_AOI22xp5_2 B1 net3488
connect spare_r2_c1_AOI22xp5_2 B2 eco_took_qn
connect spare_r2_c1_AOI22xp5_2 Y eco_took_d
# unseen = took & entry_failed; kept = injected & ~unseen
# unseen: spare_r2_c0_NOR2xp33_1, 4.7 um from its place
net eco_unseen
connect spare_r2_c0_NOR2xp33_1 A eco_took_qn
connect spare_r2_c0_NOR2xp33_1 B net2844
connect spare_r2_c0_NOR2xp33_1 Y eco_unseen
# unseen, inverted: spare_r1_c0_INVx1_0, 23.5 um from its place
net eco_unseen_n
connect spare_r1_c0_INVx1_0 A eco_unseen
connect spare_r1_c0_INVx1_0 Y eco_unseen_n
# kept, inverted: spare_r2_c0_OR2x2_0, 5.8 um from its place
net eco_kept_n
connect spare_r2_c0_OR2x2_0 A u_retire._00008_
connect spare_r2_c0_OR2x2_0 B eco_unseen
connect spare_r2_c0_OR2x2_0 Y eco_kept_n
# resolved unless unseen: spare_r1_c0_AND2x2_0, 22.5 um from its place
net eco_resolved_d
connect spare_r1_c0_AND2x2_0 A u_retire._02837_
connect spare_r1_c0_AND2x2_0 B eco_unseen_n
connect spare_r1_c0_AND2x2_0 Y eco_resolved_d
connect u_retire.inject_resolved_q$_DFF_P_ D eco_resolved_d  # was u_retire._02837_
# discarded = flush & ~kept, in place of flush & ~injected
# discarded: spare_r2_c1_AND2x2_0, 27.8 um from its place
net eco_discarded_d
connect spare_r2_c1_AND2x2_0 A net6443
connect spare_r2_c1_AND2x2_0 B eco_kept_n
connect spare_r2_c1_AND2x2_0 Y eco_discarded_d
connect u_retire.inject_discarded_q$_DFF_P_ D eco_discarded_d  # was u_retire._02838_
# took flag (spare_r3_c1_SDFHx1_2) on chain 5 between u_retire.register_q[0]$_DFFE_PP_ and u_retire.injected_q$_DFFE_PP_, both on u_retire._00013_; 22.9 um of detour
connect spare_r3_c1_SDFHx1_2 SI _3808_  # was spare_r3_c1_tie0
connect spare_r3_c1_SDFHx1_2 SE net3530  # was spare_r3_c1_tie0
connect u_retire.injected_q$_DFFE_PP_ SI eco_took_qn  # was _3808_
# REVISION bit 0 to 1: u_apb._1422_/A1 from u_apb.u_revision.gen_bit[0].gen_zero.u_tie to u_apb.u_revision.gen_bit[10].gen_one.u_tie, 4.2 um away
connect u_apb._1422_ A1 u_apb._0664_
# spares used: AND2x2 2, AOI22xp5 1, INVx1 1, NOR2xp33 1, OR2x2 1, SDFHx1 1; 38 spares were in use already
