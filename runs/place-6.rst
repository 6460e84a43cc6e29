place-6: channel blockages and the flow's own checks
====================================================

This is ``make place`` on the synth-3 netlist (the RTL of e0dec71), with the flow of this record and the constraints as committed, at 8 threads.
It follows place-5, whose placement filled the macro channels with core logic, failed the floorplan check at 32.9% in the rows outside the channels, and left the scan flip-flops without supply connections.
Timing is at the slow corner in the functional mode, with ideal clocks, 5% OCV and 30 ps of setup uncertainty, on placement parasitics.
Tool log lines are in ``tools/logs/layout.txt``.

Cause and fix
-------------

The channels west of the columns are meant for the SRAM write drivers, the read buffers and the hold buffers that every macro input will need.
We now put a partial placement blockage over each channel when the macros are placed, which holds it to 15% cell density during global placement.
The floorplan counts each channel as full at that density after growth, so the core is sized as (grown cell area - 0.15 x channel area) / 0.48 + channel area + macro area, and it shrank from 154.7 x 103.1 um to 151.5 x 101.0 um.

In our first try (place-3) the blockages stayed in the database through legalization.
The legalizer takes a partial blockage as a hard one, so it pushed the cells out of the channels by up to 46.6 um (10% more wire), and check_placement then refused the 1,721 fixed tap and end-cap cells under the blockages.
The blockages are therefore removed right after global placement, before repair adds its first buffer.
We left the placement density at 0.6, because the overflow that remains sits over column A and not in the logic.

The scan swap creates its flip-flops in the database directly, and these get no supply connections until the connection rules are applied again.
The scan stage now does that after the swap, and the placement stage does it again after repair.

The flow now stops with a non-zero exit on four faults, each seen to fail once on a damaged scratch copy of the flow (listed in place-8):

* any warning while the constraints are read, which is how a name that matches nothing shows up,
* an endpoint that no check reaches, after the floorplan and after placement (the first stages of the two reset synchronizers are bounded by ``set_max_delay`` alone and pass, as in the early sign-off, which notes "timed by set_max_delay alone"),
* a macro that is unplaced, outside the core, off the manufacturing grid or overlapping another, after the macros are placed and after placement, besides check_placement on the whole placement,
* a cell supply pin that is not on its supply net, after the grid, the scan swap and placement, besides the grid connectivity check.

Before and after
----------------

=================================  ================  ================  ================  ================
figure                             place-2           place-4           place-5           place-6
=================================  ================  ================  ================  ================
RTL                                earlier           earlier           e0dec71           e0dec71
flow                               as committed      this record       as committed      this record
setup WNS (ps)                     +74.1             +97.1             +83.2             +96.7
TNS (ps)                           0                 0                 0                 0
hold, ideal clocks (ps)            +5.0              +2.8              +11.6             +2.6
placed cells                       30,415            30,484            30,635            30,587
cell area (um2)                    4,670             4,680             4,632             4,630
SLVT                               2.2%              2.6%              0.2%              1.9%
core (um)                          155.1 x 103.4     151.9 x 101.3     154.7 x 103.1     151.5 x 101.0
overall utilization                not measured      44.6%             42.7%             44.6%
rows outside the macro channels    not measured      48.2%             32.9%             48.2%
cell area in the channels (um2)    not measured      not measured      1,497             324
global route overflow (tracks)     775               49                82                19
open supply pins                   not measured      not measured      9,998             0
=================================  ================  ================  ================  ================

The channels now hold 324 um2, of which 50 um2 are taps, 95 um2 the SRAM wrappers' write drivers with the buffers behind their tie cells, and the rest operand, retirement and working-file cells next to the macro pins.
Setup slack improved by 14 ps on the RTL of e0dec71 and by 23 ps on the earlier RTL, which we did not trace further.
The floorplan check now passes::

  pass outline: core 151.47 x 100.98 um, aspect 1.500
  pass outline: overall utilization 44.6% (cells, taps and macros over the core)
  pass outline: utilization of the rows outside the macro channels 48.2% (target 48% after the tree)
  check_floorplan: 0 failed

Worst paths
-----------

The worst path is the decimal residue compare at CK, 23 cells deep::

     3    2.0   37.5   63.8   63.8 v u_adder.residue.check_sum[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                10.5    0.0  845.5 ^ u_adder.ck_error_decimal_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -30.0  970.0   clock uncertainty
                      -27.9  942.1   library setup time
                              96.7   slack (MET)

The 20 worst endpoints all end in the add pipe's residue checks or its error flags.
Depth counts the cells between the launching and the capturing register, with the buffers and inverters among them in brackets.
Register names are those of synthesis, without the cell suffix.

==========  ======  =================================  =========================================  ============================
slack (ps)  depth   start                              end                                        modules
==========  ======  =================================  =========================================  ============================
96.7        23 (4)  ``u_adder.residue.check_sum[15]``  ``u_adder.ck_error_decimal_q``             u_adder.residue to u_adder
102.5       30 (5)  ``u_adder.a3_nibble_carry[9]``     ``u_adder.residue.result_predicted15[2]``  u_adder to u_adder.residue
118.3       12 (2)  ``u_adder.a4_result[90]``          ``u_adder.residue.check_sum[2]``           u_adder to u_adder.residue
119.3       29 (6)  ``u_adder.a3_nibble_carry[9]``     ``u_adder.residue.result_predicted15[0]``  u_adder to u_adder.residue
120.6       29 (6)  ``u_adder.a3_nibble_carry[9]``     ``u_adder.residue.result_predicted15[1]``  u_adder to u_adder.residue
121.3       15 (1)  ``u_operand.operand_a_q[103]``     ``u_adder.residue.fold_a[3]``              u_operand to u_adder.residue
126.0       19 (3)  ``u_operand.adder_kind_q[1]``      ``u_adder.residue.fold_a[2]``              u_operand to u_adder.residue
127.6       14 (1)  ``u_operand.operand_b_q[103]``     ``u_adder.residue.fold_b[3]``              u_operand to u_adder.residue
129.0       30 (5)  ``u_adder.a3_nibble_carry[9]``     ``u_adder.residue.result_predicted15[3]``  u_adder to u_adder.residue
131.2       19 (4)  ``u_operand.adder_kind_q[1]``      ``u_adder.residue.fold_a[12]``             u_operand to u_adder.residue
131.5       12 (1)  ``u_adder.a4_result[15]``          ``u_adder.residue.check_sum[4]``           u_adder to u_adder.residue
137.7       15 (1)  ``u_operand.operand_a_q[103]``     ``u_adder.residue.fold_a[13]``             u_operand to u_adder.residue
138.3       17 (1)  ``u_operand.operand_b_q[62]``      ``u_adder.residue.fold_b[2]``              u_operand to u_adder.residue
139.2       13 (1)  ``u_adder.a4_result[71]``          ``u_adder.residue.check_sum[3]``           u_adder to u_adder.residue
140.1       13 (1)  ``u_operand.operand_b_q[103]``     ``u_adder.residue.fold_b[13]``             u_operand to u_adder.residue
141.4       17 (2)  ``u_operand.operand_b_q[62]``      ``u_adder.residue.fold_b[12]``             u_operand to u_adder.residue
141.9       14 (1)  ``u_operand.operand_a_q[103]``     ``u_adder.residue.fold_a[4]``              u_operand to u_adder.residue
147.4       11 (1)  ``u_adder.a4_result[15]``          ``u_adder.residue.check_sum[14]``          u_adder to u_adder.residue
147.8       12 (1)  ``u_adder.a4_result[71]``          ``u_adder.residue.check_sum[13]``          u_adder to u_adder.residue
153.1       14 (1)  ``u_operand.operand_b_q[103]``     ``u_adder.residue.fold_b[4]``              u_operand to u_adder.residue
==========  ======  =================================  =========================================  ============================

For the RTL owners, the long ones are the mod-15 prediction from the nibble carries (``result_predicted15``, up to 30 cells), the operand folds (``fold_a``, ``fold_b``, 14 to 19 cells from the operand registers) and the decimal compare into ``ck_error_decimal_q``.
All of them meet the 1,000 ps clock with 97 ps or more at this stage, but the clock tree, its skew and the routed wires are still to come.
The worst endpoint of each unit is:

====================  ==========  =================================  ===============================================
end module            slack (ps)  start                              end
====================  ==========  =================================  ===============================================
``u_adder``           96.7        ``u_adder.residue.check_sum[15]``  ``u_adder.ck_error_decimal_q``
``u_apb``             159.2       ``u_retire.word_q[24]``            ``u_apb.fault_taken_q``
``u_apb_reset_sync``  949.7       ``apb_presetn``                    ``u_apb_reset_sync.stage1_q``
``u_clk_reset_sync``  524.9       ``scan_in[2]``                     ``u_clk_reset_sync.stage1_q``
``u_operand``         216.8       ``u_operand.os_select_a_q[4]``     ``u_operand.operand_a_q[109]``
``u_permute``         197.0       ``u_operand.permute_kind_q[0]``    ``u_permute.p2_data[92]``
``u_regfile``         170.2       ``u_retire.word_q[24]``            ``u_regfile.u_copy_c.u_sram_lo.u_macro/wen_in``
``u_retire``          172.8       ``u_retire.staged_q``              ``u_retire.word_q[64]``
``u_wfile``           218.3       ``u_adder.a4_valid``               ``u_wfile.gen_entry[2].data_q[133]``
output ports          229.6       ``u_retire.store_word_q[22]``      ``store_data[22]``
====================  ==========  =================================  ===============================================

The ``u_operand`` row is a working-file read path, from the registered one-hot select to an operand register.

Congestion
----------

The router's estimate, with the layer adjustment of 0.25, leaves 19 tracks of overflow on 19 edges, all on M6 and all within the real track count::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              354914        140429           39.57%             0 /  0 /  0
  M6              248503        101252           40.74%             1 /  0 / 19
  Total          2074748        602204           29.03%             1 /  0 / 19

The edges lie along column A, at its west edge where the pins are and over the macros, where only M6 runs east and west.
We counted 1,057 nets with pins on both sides of column A.
351 of them end on macro pins (228 are read data of copies B and C), and 706 join cells placed east of column A, in the channels and in the rows above and below the columns, so many of them pass around the column rather than over it.
The specification (Floorplan) expects about 450 nets to cross.
At this overflow the columns can stand, but the clock tree and the hold buffers at the macro inputs still have to be added, and routing is the real test.
The tightest spot elsewhere is at (64, 45) um in the logic, at 106% of what the detailed router can fill.

Checks
------

==============================  ==================================================================
check                           verdict
==============================  ==================================================================
equivalence, placed netlist     EQUIVALENT, exit 0, against the RTL of e0dec71, ``scan_en`` held at 0
early sign-off                  SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions,
                                constrained, sdc), none failed
floorplan check                 0 failed, 106 passed
floorplan check self-test       4 of 4 damaged copies refused, each for its own group
==============================  ==================================================================

The early sign-off reports::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 10 s
  PASS  constrained  19 of 19 items passed, 244 s
          note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n
  PASS  exceptions   3 of 3 items passed, 244 s
  PASS  sdc          21 of 21 items passed, 244 s
  SIGNOFF PARTIAL vxu (not signed off): 5 passed; not run: design, bench, ...

PARTIAL is the best verdict that an early run can give.

Open
----

* Hold, the clock tree, routing, the fast corner and the shift mode were not run. The early sign-off judges the constraints of both modes, not their timing.
* Placement repair added 722 buffers behind tie cells, nearly all for the constant write masks and unused write data of the SRAM wrappers, and 402 SLVT buffers at the ports.
* The rows outside the channels are at 48.2% before the tree. Unless the tree and the hold buffers go mostly into the channels, they will approach the check's limit of 52%.
* Commit def6098 has since set ``WF_DEPTH`` to 16, and place-8 repeats this run on it.
