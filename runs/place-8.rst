place-8: placement of the committed RTL at depth 16
====================================================

Commit def6098 sets ``WF_DEPTH`` to 16, so we ran the whole flow again on it: ``make synth`` (synth-4) and ``make place`` with the flow of place-6, at 8 threads.
The RTL is as committed, and only the flow and its records are uncommitted.
For comparison, place-7 is the flow as committed on the same netlist.
Timing is at the slow corner in the functional mode, with ideal clocks, 5% OCV and 30 ps of setup uncertainty, on placement parasitics.
Scan flip-flops, the nine stitched chains and the 44 clock gates are in the netlist.
Tool log lines are in ``tools/logs/layout.txt``.

Results
-------

=================================  ================  ================
figure                             place-7           place-8
=================================  ================  ================
flow                               as committed      of place-6
setup WNS (ps)                     +128.2            +89.2
TNS (ps)                           0                 0
hold, ideal clocks (ps)            +8.2              +7.3
placed cells                       34,412            34,618
flip-flops                         5,771             5,771
cell area (um2)                    5,297             5,301
SLVT                               0.3%              0.2%
core (um)                          161.2 x 107.5     158.8 x 105.8
overall utilization                43.2%             44.6%
rows outside the macro channels    34.3%             47.6%
cell area in the channels (um2)    1,559             334
global route overflow (tracks)     44                40
open supply pins                   11,542            0
=================================  ================  ================

Placed cells by module are 6,862 in ``u_wfile``, 6,095 in ``u_operand``, 5,754 in ``u_permute``, 5,013 in ``u_adder`` with its residue checks, 2,702 in ``u_retire``, 1,284 in ``u_apb``, 1,137 in ``u_regfile``, 11 in the reset synchronizers and 5,760 at the top level, most of them buffers that placement added.

Both flows meet the target of -50 ps by a wide margin.
We did not trace the 39 ps between them.
The worst path of place-8 is a chain of full adders with under 5 fF on every net, so wires play little part in it, and at depth 12 the same change of flow gained 14 ps (place-5 and place-6).
As on the earlier RTL, the flow as committed leaves 29% of the cell area in the channels, fails the floorplan check at 34.3% and leaves every scan flip-flop without supply connections.

The floorplan check on place-8 reads::

  pass outline: core 158.76 x 105.84 um, aspect 1.500
  pass outline: overall utilization 44.6% (cells, taps and macros over the core)
  pass outline: utilization of the rows outside the macro channels 47.6% (target 48% after the tree)
  check_floorplan: 0 failed

Worst paths
-----------

The worst path is again the decimal residue compare::

     3    2.2   38.4   64.6   64.6 v u_adder.residue.check_sum[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 9.9    0.0  858.5 v u_adder.ck_error_decimal_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -30.0  970.0   clock uncertainty
                      -22.3  947.7   library setup time
                              89.2   slack (MET)

Depth counts the cells between the launching and the capturing register, with the buffers and inverters among them in brackets.
Register names are those of synthesis, without the cell suffix.

==========  ======  ================================  =========================================  ============================
slack (ps)  depth   start                             end                                        modules
==========  ======  ================================  =========================================  ============================
89.2        20 (3)  ``u_adder.residue.check_sum[7]``  ``u_adder.ck_error_decimal_q``             u_adder.residue to u_adder
92.5        14 (1)  ``u_adder.a4_result[103]``        ``u_adder.residue.check_sum[3]``           u_adder to u_adder.residue
95.5        23 (0)  ``u_adder.a2_propagate[1]``       ``u_adder.a3_sum[118]``                    u_adder to u_adder
96.0        23 (1)  ``u_adder.a2_propagate[1]``       ``u_adder.a3_sum[115]``                    u_adder to u_adder
97.4        22 (9)  ``u_adder.a3_nibble_carry[31]``   ``u_adder.residue.result_predicted63[5]``  u_adder to u_adder.residue
98.1        16 (5)  ``u_adder.a3_nibble_carry[31]``   ``u_adder.a4_result[0]``                   u_adder to u_adder
100.2       17 (1)  ``u_operand.operand_a_q[14]``     ``u_adder.residue.fold_a[2]``              u_operand to u_adder.residue
100.3       26 (6)  ``u_adder.a3_nibble_carry[23]``   ``u_adder.residue.result_predicted15[0]``  u_adder to u_adder.residue
101.0       25 (6)  ``u_adder.a3_nibble_carry[23]``   ``u_adder.residue.result_predicted15[3]``  u_adder to u_adder.residue
106.6       18 (3)  ``u_adder.a4_result[118]``        ``u_adder.residue.check_sum[2]``           u_adder to u_adder.residue
108.1       15 (7)  ``u_retire.head_q[10]``           ``u_retire.word_q[12]``                    u_retire to u_retire
108.7       14 (1)  ``u_adder.a4_result[103]``        ``u_adder.residue.check_sum[13]``          u_adder to u_adder.residue
109.2       15 (7)  ``u_retire.head_q[10]``           ``u_retire.word_q[1]``                     u_retire to u_retire
109.6       24 (5)  ``u_adder.a3_nibble_carry[23]``   ``u_adder.residue.result_predicted15[2]``  u_adder to u_adder.residue
109.9       15 (7)  ``u_retire.head_q[10]``           ``u_retire.word_q[45]``                    u_retire to u_retire
110.6       25 (6)  ``u_adder.a3_nibble_carry[23]``   ``u_adder.residue.result_predicted15[1]``  u_adder to u_adder.residue
111.7       20 (5)  ``u_operand.operand_b_q[73]``     ``u_adder.residue.fold_b[2]``              u_operand to u_adder.residue
112.0       15 (7)  ``u_retire.head_q[10]``           ``u_retire.word_q[16]``                    u_retire to u_retire
112.3       23 (0)  ``u_adder.a2_propagate[1]``       ``u_adder.a3_sum[122]``                    u_adder to u_adder
112.8       23 (2)  ``u_adder.a2_propagate[1]``       ``u_adder.a3_sum[120]``                    u_adder to u_adder
==========  ======  ================================  =========================================  ============================

For the RTL owners:

* The add pipe holds 16 of the 20. The long ones are the decimal compare into ``ck_error_decimal_q`` (20 cells), the binary sum from the propagate bits into ``a3_sum`` (23 cells), the residue predictions from the nibble carries (``result_predicted15`` and ``result_predicted63``, up to 26 cells) and the operand folds.
* Retirement appears at depth 16: ``u_retire.head_q`` selects the head entry into the retirement word ``word_q`` in 15 cells, five of them a buffer tree (up to 23 loads a stage) that carries the decoded head select to the multiplexers of the 144-bit word.
* The working-file read path into the operand registers has 153.6 ps, against 216.8 ps at depth 12 (place-6).

The worst endpoint of each unit is:

====================  ==========  ================================  ===============================================
end module            slack (ps)  start                             end
====================  ==========  ================================  ===============================================
``u_adder``           89.2        ``u_adder.residue.check_sum[7]``  ``u_adder.ck_error_decimal_q``
``u_apb``             121.3       ``u_retire.word_q[109]``          ``u_apb.armed_q``
``u_apb_reset_sync``  943.5       ``apb_presetn``                   ``u_apb_reset_sync.stage1_q``
``u_clk_reset_sync``  522.9       ``scan_in[2]``                    ``u_clk_reset_sync.stage1_q``
``u_operand``         153.6       ``u_operand.os_select_a_q[10]``   ``u_operand.operand_a_q[60]``
``u_permute``         121.6       ``u_operand.operand_b_q[8]``      ``u_permute.p2_error_operand[1]``
``u_regfile``         152.0       ``u_retire.word_q[109]``          ``u_regfile.u_copy_c.u_sram_lo.u_macro/wen_in``
``u_retire``          108.1       ``u_retire.head_q[10]``           ``u_retire.word_q[12]``
``u_wfile``           237.3       ``u_adder.a4_valid``              ``u_wfile.gen_entry[7].injected_q``
output ports          238.5       ``u_retire.store_word_q[11]``     ``store_data[11]``
====================  ==========  ================================  ===============================================

Congestion and the picture
--------------------------

The router's estimate, with the layer adjustment of 0.25, leaves 40 tracks of overflow on 40 edges, all within the real track count::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              396789        157043           39.58%             1 /  0 /  1
  M6              271956        113465           41.72%             1 /  0 / 23
  M7              315848         74195           23.49%             0 /  1 / 12
  Total          2301472        672945           29.24%             3 /  2 / 40

The congestion report lists 39 edges. The 26 horizontal ones lie along column A (x = 96 to 107 um), at its west edge and over the macros, and the 13 vertical ones lie in the logic at x = 26 to 72 um.
The tightest area is in the logic at (69, 65) um, at 108% of what the detailed router can fill.
We counted 1,148 nets with pins on both sides of column A, of which 430 end on macro pins (211 read data and 180 write data of copies B and C) and 718 join cells east of column A.
Column B has 485, of which 305 end on macro pins.
More of the write data of copies B and C crosses as its own nets than at depth 12 (90 of 144 bits for each copy, against 43), because more of their drivers sit west of column A.
At this overflow the columns stand, as they did at depth 12.

In ``doc/images/placed.png``, made from this placement, the logic fills the west two thirds of the core and a strip of cells runs above and below columns A and B.
The channels of columns A and B are sparse, and the channel of column C is empty, since no logic has a reason to sit between B and C.
The rows in the north-west and south-west corners, by the APB and clock pins, are nearly empty.

Checks
------

==============================  ====================================================================
check                           verdict
==============================  ====================================================================
equivalence, placed netlist     EQUIVALENT, exit 0, against the RTL of def6098, ``scan_en`` held at 0
early sign-off                  SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions,
                                constrained, sdc), none failed
floorplan check                 0 failed, 106 passed
floorplan check self-test       4 of 4 damaged copies refused, each for its own group
==============================  ====================================================================

The early sign-off reports::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 12 s
  PASS  exceptions   3 of 3 items passed, 269 s
  PASS  constrained  19 of 19 items passed, 270 s
          note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n
  PASS  sdc          21 of 21 items passed, 270 s
  SIGNOFF PARTIAL vxu (not signed off): 5 passed; not run: design, bench, ...

PARTIAL is the best verdict that an early run can give.

Damage tests of the flow's checks
---------------------------------

Each case is a scratch copy of ``flow/`` and ``constraints/`` with one edit, run as its own stage on the stage databases of place-8.
Every case exited non-zero with the message shown, and the unchanged flow passes the same stages.

====================  ===========================================================  =========  ============================================================
case                  edit                                                         stage      message
====================  ===========================================================  =========  ============================================================
name matches nothing  ``set_false_path -to [get_ports issue_busy]`` added          floorplan  setup: constraints/vxu_func.sdc gave 2 warnings
unconstrained         output delays of completion and retry removed                floorplan  endpoints: 7 unconstrained, 2 bounded by set_max_delay alone
macro overlap         top macro of column C moved 5 um onto the parity macro       macros     macros: ... overlaps ...
macro outside core    top macro of column C moved 0.6 um east, past the core edge  macros     macros: ... outside the core
supply pin            VDD of ``u_retire.word_q[24]`` disconnected after the grid   pdn        supply: 66366 pins, 1 unconnected
scan supply           supply rules not applied again after the scan swap           scan       supply: 66348 pins, 11542 unconnected
====================  ===========================================================  =========  ============================================================

The macro placer itself refuses an overlapping or outside position, so the two macro cases move a macro by database edit after it was placed.
In the supply pin case the grid connectivity check still passed, and only the pin check stopped the stage.

Open
----

* Hold, the clock tree, routing, the fast corner and the shift mode were not run. The early sign-off judges the constraints of both modes, not their timing.
* Placement repair added 722 buffers behind tie cells, nearly all for the constant write masks and unused write data of the SRAM wrappers, and 402 SLVT buffers at the ports.
* The rows outside the channels are at 47.6% before the tree. Unless the tree and the hold buffers go mostly into the channels, they will approach the check's limit of 52%.
* The placed count is 34,618 cells against the planned 48,000 (synth-3).
