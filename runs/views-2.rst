views-2: the APB inputs through the SS model, and the two extractions
=====================================================================

``make check-views`` failed on one group of the closing layout: through the SS model the APB inputs read 8.4 ps worse than flat timing, ``apb_paddr[9]`` into ``u_apb.read_data_q[2]``, against a tolerance of 5 ps.
We rebuilt the layout from a clean checkout of aa7cc16 at its pinned thread count (on four cores), and ``make views`` and ``make check-views`` gave the failing table of the integration notes to the hundredth of a picosecond.
The layout is that of signoff-6: the sign-off command's extraction times it at +72.4 ps setup at SS and +12.0 ps hold at FF.

The path, stage by stage
------------------------

The path falls at the port and runs through 14 cells to the D pin of the register, with 5.4 ns of slack against the 10 ns of ``apb_pclk``.
Three sessions were compared: the flat session of the check (OpenROAD's timer, the block's own SDC with the views' SPEF), the model session of the check (the wrapper with the integration SDC), and the layout tool's session that writes the model (the model SDC, which has no ``set_driving_cell``, on the same SPEF).

=====================================  ========================  ========================  ========================
stage (SS, ps)                         model session             flat session              session writing the model
=====================================  ========================  ========================  ========================
driver at the port                     BUFx4, 1.12               BUFx4, 1.18               none
load at the port                       0.704 fF (model pin)      0.704 fF                  0.704 fF
transition at the port                 12.95                     12.92                     0
clock at the port                      no driver, slew 0         BUFx4, 6.17 late,         no driver, slew 0
                                                                 4.69 early
launch, input delay reference          4000 + 47.49 (SDC's       4000 + 58.36 (late at     4000 + 47.49
                                       ``apb_insertion_ss``)     the reference pin)
capture clock at the register          inside the arc            47.26 early               38.54 early
late less early clock                  8.96                      11.11                     8.96
port to D                              inside the arc            542.49                    548.96
``u_apb._1608_`` (AO32x1), B1 to Y     inside the arc            47.83                     57.26
setup time                             inside the arc            27.52                     27.84
setup arc, or its equivalent           542.04                    522.76                    538.26
launch insertion and arc               589.53                    581.12                    585.75
slack                                  5379.34                   5387.70                   5384.24
=====================================  ========================  ========================  ========================

The transition and the load at the port agree within 0.03 ps and 0.001 fF, so the input side explains nothing.
The mean register of ``apb_pclk`` at SS is the capturing register itself, so the integration SDC's insertion (47.49 ps) is exactly the late arrival at its clock pin, and both sessions pay the full late-less-early spread of that clock path, with no reconvergence credit in either.
The flat session pays 2.15 ps more of it, because its clock port has the SDC's driver, which the model cannot hold.
The model's arc is read in ``setup_rising``, ``fall_constraint``, at a clock transition of 0 (the table's first index) and a data transition of 12.95 ps, between the indices 10 and 20, which gives 541.08 + 0.295 x 3.26 = 542.04 ps.
Timing the path in the layout tool with a transition of exactly 12.95 ps at the port gives 542.06 ps, so the interpolation is 0.02 ps off, and nothing is extrapolated.

Cause
-----

The difference sits in one cell.
``u_apb._1608_`` is an ``AO32x1`` whose ``B1`` and ``B2`` are both on ``u_apb._0728_``, and the layout tool's timer counts two inputs that carry one net as switching together.
Its delay calculation adds 8.94 ps to the table's 45.60 ps on the rising B1 to Y arc for the two inputs switching together (the excerpt of views-2 in the tool layer's layout log), 57.26 ps with the 5% late derate, against 47.83 ps in OpenROAD's timer, which times each input on its own as the sign-off command does.
With the slower edge that follows, the model's setup arc was 10.40 ps higher than the same arc timed one input at a time (531.64 ps).
That leaves model less flat at +2.05 ps, of which the clock port's driver is +2.15 ps and the two timers' other delays -0.10 ps.

=================================  ==========
part of model less flat            ps
=================================  ==========
tied inputs switching together     -10.40
driver on the flat clock port      +2.15
port driver and other delays       -0.10
total, before views-2              -8.35
=================================  ==========

Synthesis ties inputs this way in about 9,000 of the block's 34,399 cells (3,778 of them ``AO32x1``), so the effect is not confined to this path. Of the other groups' worst port paths, only that of the load inputs moved when it was taken out (0.64 ps).
The joint switching is a physical effect of a series stack driven from one net, and the sign-off command's timer does not model it anywhere in the block.

Fix
---

The model is written as the block is signed off, with tied inputs timed one at a time.
``flow/views.tcl`` calls a layout step ``time_tied_inputs_apart`` before the extraction and the model, and the tool layer gives it the layout tool's own setting (``tools/layout_hooks.tcl``).
The integration SDC and its insertion figures came out unchanged, and the check is as it was.
The fall constraint of ``apb_paddr[9]``'s setup table reads 527.86 ps at its first point, against 538.27 ps before.

``make signoff`` now runs ``make check-views`` and ``make check-views-selftest`` after the sign-off command, the own checks and the read-port report, and fails if either fails.
The self-test there reuses the flat timing of the check that has just run (``CHECK_VIEWS_FIRST=``) in place of timing the block again.

Before and after
----------------

==================  =====  ==============  ==============  ==========
port group          check  before (ps)     after (ps)      flat (ps)
==================  =====  ==============  ==============  ==========
issue inputs        setup  +1.88           +1.88           254.80
issue_ready         setup  +0.18           +0.18           142.08
completion, retry   setup  -0.12           -0.12           410.70
load inputs         setup  +1.18           +1.82           168.15
store outputs       setup  -0.13           -0.13           190.02
APB inputs          setup  **-8.36**       +2.05           5387.70
APB outputs         setup  -0.08           -0.08           5825.74
scan inputs         setup  +2.09           +2.09           336.71
scan outputs        setup  -0.34           -0.34           350.59
every hold group    hold   +0.00 to +0.95  +0.00 to +0.95
==================  =====  ==============  ==============  ==========

Before and after are model less flat, and the flat figures did not move.
The load inputs moved by 0.64 ps, because their worst path also passes a gate with tied inputs (``u_operand._10806_``, an AO332x1 with A1 and C1 on the port's buffered net), and no hold figure changed.

::

  views_timing: FAIL, 1 beyond 5 ps or unmatched: APB inputs setup -8.4 ps
  views_timing: PASS, 18 group checks within 5 ps, every port timed alike

``make check-views-selftest`` still refuses each of its four damaged views, for the group that the case names (for example ``issue inputs setup +101.9 ps`` for the issue budget of 350 ps).

The two extractions
-------------------

``make compare-spef`` times the flat block in OpenROAD's timer with the final netlist, the functional SDC and each corner's libraries, once on the views' SPEF and once on the sign-off command's, and writes build/views/spef_compare.txt.
The sign-off command's SPEF came from ``signoff run signoff/vxu.toml --only parasitics -j 4 --out build/signoff/parasitics``, whose folder is given as ``COMPARE_PARASITICS=build/signoff/parasitics/parasitics``.
Both SPEFs annotate every driver that has a load.
The worst paths below are ranked on the sign-off command's SPEF, and the difference is the views' slack less the sign-off's.

===================================================  ========  ========  =======
setup at SS, endpoint                                sign-off  views     diff
===================================================  ========  ========  =======
``u_adder.residue.fold_b[2]``                        +72.4     +60.8     -11.6
``u_adder.residue.fold_b[1]``                        +80.6     +67.6     -13.0
``u_adder.residue.fold_b[12]``                       +85.0     +73.4     -11.6
``u_adder.ck_error_decimal_q``                       +86.6     +78.0     -8.6
``u_adder.residue.result_predicted15[3]``            +91.4     +83.5     -8.0
``u_regfile.u_copy_c.u_sram_hi.u_write_gate`` ENA    +93.1     +87.5     -5.6
``u_regfile.u_copy_c.u_sram_par.u_write_gate`` ENA   +93.9     +87.4     -6.5
``u_adder.residue.fold_a[2]``                        +94.0     +76.5     -17.5
``u_adder.residue.result_predicted15[2]``            +95.1     +87.4     -7.7
``u_regfile.u_copy_b.u_sram_hi.u_write_gate`` ENA    +95.8     +90.3     -5.6
===================================================  ========  ========  =======

===================================================  ========  ========  =======
hold at FF, endpoint                                 sign-off  views     diff
===================================================  ========  ========  =======
``u_apb.u_snapshot_ack_sync.stage2_q`` SI            +12.0     +12.0     +0.0
``u_adder.a3_nibble_carry[6]`` SI                    +12.1     +12.2     +0.1
``u_apb.read_data_q[3]`` SI                          +12.2     +12.4     +0.3
``u_adder.a3_sum[64]`` SI                            +12.2     +12.3     +0.1
``u_adder.a3_sum[120]`` SI                           +12.6     +12.8     +0.2
``u_apb.snapshot_request_q`` SI                      +12.6     +12.6     +0.0
``u_adder.a3_sum[24]`` SI                            +12.6     +12.7     +0.0
``u_adder.a3_sum[121]`` SI                           +12.8     +12.9     +0.1
``u_adder.a3_sum[25]`` SI                            +12.9     +13.0     +0.2
``u_adder.a3_sum[70]`` SI                            +12.9     +13.1     +0.2
===================================================  ========  ========  =======

The views' SPEF reads setup 9.5 ps worse on average over these ten paths (5.6 to 17.5 ps), and the worst path 11.6 ps worse.
Ranked on the views' SPEF, nine of the ten endpoints are the same, with ``u_adder.residue.fold_b[3]`` (+99.8 and +87.1 ps) in place of the write gate of ``u_copy_b.u_sram_hi``.
Hold agrees within 0.3 ps (-0.1 to +0.3 ps over both rankings).
The sign-off command's worst slacks (+72.4 and +12.0 ps) come out exactly, so the session times the block as sign-off does.
A copy of the views' SS SPEF without one loaded net was refused (``annotation: 1 loaded drivers without parasitics``).

Not checked
-----------

How much the joint switching would cost the block's own paths was not measured. The sign-off command does not count it, and neither do the models now.
The shift mode's model is still only read and counted, and the extractions were compared on the ten worst paths of each check, not on the port paths of the model.
The whole sign-off was not rerun with the new ``make signoff``. Its two new steps were run on their own, the self-test as ``make signoff`` calls it.
