grid-1: the static IR drop, split by layer and closed
=====================================================

signoff-2 failed the IR limit at 2.92% (VDD) and 3.08% (VSS), both at column C on the east edge.
To see where the drop accrues we reran the IR check's own solver session by hand with the solver's resistor network written out (``write_pg_spice``), and split the drop at the worst macro pin and the worst cell rail of each rail with ``flow/ir_breakdown.py``.
The currents carry no sign, so the script follows one path from a bump on which the voltage only falls and sums the drop of each layer along it.
The same was done on signoff-3.

Where the drop accrued
----------------------

Drop in mV along the path to the worst node, by part of the grid.

==============================  =======  =======  =======  =======  =======  =======  =======  =======
part                            s2 VDD   s2 VDD   s2 VSS   s2 VSS   s3 VDD   s3 VDD   s3 VSS   s3 VSS
                                macro    row      macro    row      macro    row      macro    row
==============================  =======  =======  =======  =======  =======  =======  =======  =======
M9 and M8 mesh, V8              15.62    6.94     13.44    8.32     0.37     0.34     5.75     0.15
stacks M6 to M9 (V6, V7)        0.72     1.08     1.64     0.18     0.64     0.60     0.26     0.26
M5 and M6 straps, V5            0.74     5.14     1.69     3.27     6.43     5.76     1.53     0.44
macro pins on M4, V4            3.40              4.79              2.14              1.66
M1 and M2 rails, V1 to V4                3.32              4.41     1.32     2.53              6.26
total                           20.48    16.48    21.56    16.18    10.90    9.23     9.20     7.11
==============================  =======  =======  =======  =======  =======  =======  =======  =======

In signoff-2 the worst macro pins were ``u_copy_c.u_sram_par`` at (155.66, 60.82) um for VDD and (155.66, 49.30) um for VSS, and the worst rails lay just west of column C at (149.61, 37.53) and (149.61, 65.88) um.
Three quarters of the macro's drop was in the M9 and M8 mesh.
Each bump fed only the two 1.6 um M9 straps under its 16 um pad, and M9 is 0.401 ohm a square in sign-off, so each strap carried about 4 mA away from its bump.
The east edge is also farthest from the bumps (the last VDD column is at x = 140 um and column C's pins at 155.66 um).
In signoff-3 the worst macro pins are at (155.66, 65.42) um (VDD) and (102.22, 24.29) um (VSS), and the worst rails at (149.15, 37.53) and (96.33, 37.80) um.

Trials
------

The trials rebuilt the grid on a copy of a routed database with our own script (the flow's pdn commands with changed values) and solved it with the workload's instance power.
Our trial sources differed slightly from the bump file's, so the trials ranked the candidates and the sign-off runs gave the figures.
On the signoff-2 layout and power (VDD / VSS):

=================================================================  ===============
trial                                                              drop
=================================================================  ===============
signoff-2's grid, rebuilt                                          2.92% / 3.08%
M8 and M9 both 2.0 um wide (the layer's maximum) at a 10 um pitch  2.62% / 2.73%
M9 1.5 um every 5 um (1.0 um apart), M8 as it was                  1.76% / 1.61%
as above, with the M6 pairs at a 10 um pitch                       2.26% / --
as above, M6 at 5 um, and the macro straps 0.216 um wide           1.56% / 1.43%
as above, with the core's M5 straps at a 2.7 um pitch              1.73% / 1.59%
M8 and M9 at 1.5 um every 5 um, M6 under M8                        30.9% (the M6 to M8 vias were not built)
=================================================================  ===============

A denser M8 was not an option, because the grid leaves out every M6 to M9 stack whose M8 pad comes within about 1 um of an M8 strap (pdn-1).
M9 has no such neighbour, so more and narrower M9 straps put three or four of them under each pad and halve each one's current, with no cost to signal routing, which ends at M7.
The M6 pitch stays at 5 um, since the coarser pitch cost 0.5 points.

Fix
---

* M9 straps 1.5 um wide every 5 um per rail, 1.0 um apart (the spacing that straps over 1 um wide need), M8 unchanged at 1.6 um every 10 um (commit c6d384a).
* The SRAM grid's M5 straps 0.216 um wide in place of 0.12 um, at the same 2.16 um pitch.
* The clock gates of the SRAM ports (gate-1), which took the macros from 49.9 to 36.8 mW and the block from 65.8 to 50.3 mW.
* The outline restored to its frozen size (commit bd59f92). The first layout of the gated netlist had shrunk the die to 158.49 x 106.38 um, which left the east column of VSS bumps (x = 160 um) off the die, and read 1.47% and 2.08%.

================================  ================  ================
figure                            signoff-2         signoff-3
================================  ================  ================
drop, VDD                         2.92% (20.5 mV)   1.56% (10.9 mV)
drop, VSS                         3.08% (21.6 mV)   1.31% (9.2 mV)
sources, VDD / VSS                24 / 14           36 / 28
power in the workload             65.8 mW           50.3 mW
worst setup at SS                 +75.6 ps          +72.4 ps
DRC                               pass              pass
================================  ================  ================

The rest of signoff-3's drop is in the M5 and M6 straps over and beside the macros and in the rails, no longer in the mesh.

M9 carries no signals, so the denser mesh takes no routing tracks: global routing at placement left 17 edges over the adjusted capacity (place-10), against 40 before (place-8), and detailed routing closed with no violation.
The worst setup paths after the grid change are in the add pipe's residue check, from the operand registers into the fold registers (signoff-4, SS):

========  ===============================================================================
slack     path
========  ===============================================================================
+72.4 ps  ``u_operand.operand_b_q[73]`` to ``u_adder.residue.fold_b[2]``
+80.6 ps  ``u_operand.operand_b_q[73]`` to ``u_adder.residue.fold_b[1]``
+85.0 ps  ``u_operand.operand_b_q[73]`` to ``u_adder.residue.fold_b[12]``
+86.6 ps  ``u_adder.residue.check_sum[6]`` to ``u_adder.ck_error_decimal_q``
+91.4 ps  ``u_adder.a3_nibble_carry[5]`` to ``u_adder.residue.result_predicted15[3]``
========  ===============================================================================

On the signoff-2 grid the route stage's worst path ran from ``u_adder.a2_propagate[1]`` to ``u_adder.a3_sum[98]`` (trace-1), so before and after the worst paths lie inside the adders, far from the macro columns.

Not checked
-----------

Each macro's power is that of its typical-only Liberty view, so the drop is an estimate.
Copy C's macros draw 3.3 mW in the workload, just above the 3 mW that the specification assumes.
A workload that reads and writes every copy in every cycle (5.5 mW a macro) was not run through the IR check on the new grid.
