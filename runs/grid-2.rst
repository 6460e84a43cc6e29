grid-2: IR drop wherever the bumps fall
=======================================

Release 1.0 met the 2% IR limit only with the bumps at the alignment that the flow chose (VDD 1.56%), and read 2.10% with both bump grids moved by half a pitch.
The chip places eight slices and cannot promise each of them the same phase of the 40 um bump grid, so the block has to meet 2% on each rail at any alignment.

Ranking the alignments
----------------------

``flow/ir_rank.py`` moves both bump grids together in 10 um steps over one pitch in x and in y (16 alignments), builds the sources as ``flow/bumps.py`` does, and solves each rail with the sign-off check's solver, sheet resistances and the instance power of the sign-off run (``flow/ir_rank.tcl``, one thread a solve, 32 solves in about four minutes at six jobs).
On the release 1.0 layout it gives exactly the sign-off figures at the two alignments that the sign-off command had run: 10.90 mV (1.56%) VDD and 9.21 mV (1.32%) VSS as signed off, 14.70 mV (2.10%) VDD at the half-pitch move.
A first try set each instance's power by its escaped name and silently missed every cell with brackets in its name, which read 2.04% for 2.10%; the script now matches names as the power table writes them.

Moves are in um, x then y, from the signed-off alignment (VDD bumps at 20 + 40 n um, VSS at 40 + 40 n um).

============  =======  =========  ===========  ===========
move          rail     sources    1.0 layout   1.1 layout
============  =======  =========  ===========  ===========
0, 0          VDD      36         1.56%        0.88%
0, 0          VSS      28         1.32%        1.25%
30, 20        VDD      24         **2.76%**    1.40%
30, 10        VDD      24         2.36%        1.28%
0, 20         VDD      24         2.26%        1.13%
20, 20        VDD      22         2.10%        1.14%
10, 20        VDD      24         2.03%        1.07%
30, 0         VDD      36         2.01%        1.15%
10, 0         VSS      32         1.69%        1.47%
10, 30        VSS      32         1.60%        **1.51%**
============  =======  =========  ===========  ===========

The other 22 solves read less on both layouts (1.0 layout 0.99% to 1.94%, 1.1 layout 0.83% to 1.33%).
Six alignments broke 2% on the 1.0 layout, all of them VDD.
The worst ones put the last column of bumps 31 um west of the east edge (x = 130 um), where column C's macros stand from x = 151.5 to 159.8 um, and leave two rows of VDD bumps (y = 40 and 80 um).

Where the drop accrued
----------------------

We wrote the solver's network and currents at the worst alignment (``ir_rank.py --network``) and read them with ``flow/ir_breakdown.py``, which now also prints the drop at the nearest node of each layer above the worst pin.
On the 1.0 layout at the move (30, 20), the worst VDD macro pin is ``u_copy_c.u_sram_lo`` at (155.66, 29.66) um:

=======  ==============  ==============
layer    1.0 layout      1.1 layout
=======  ==============  ==============
M9       17.39 mV        6.93 mV
M8       17.04 mV        6.99 mV
M7       17.75 mV        7.82 mV
M6       18.28 mV        8.57 mV
M5       18.81 mV        8.75 mV
M4 pin   19.34 mV        9.81 mV
=======  ==============  ==============

Nine tenths of the drop was already there on M9 and M8 above the macro, so the mesh, and not the straps down to the macro, carried it.
M9 runs north to south, so the current from the bumps at x = 130 um had to travel 25 um east on M8, whose straps were 1.6 um wide every 10 um per rail.
M8 could not simply be made denser, because the M6 to M9 stacks need their M8 pads about 1 um clear of any M8 strap (pdn-1).
Nor does the grid builder join M6 to M8 where their straps run the same way: a trial with the M6 straps laid under dense M8 straps of their own net and an M6 to M8 connection built no such via and read 20.9%.

Trials
------

Each trial rebuilt the grid on a copy of the routed 1.0 database (the flow's grid commands with other values) and solved it at the moves (30, 20) and (0, 0).

==============================================================  ============  ====================
trial                                                           (30, 20) VDD  worst of four
==============================================================  ============  ====================
1.0 grid, rebuilt                                               2.76%         2.76%
M8 2.0 um wide (the layer's maximum) at 10 um                   not solved    1,920 vias not built
M6 under dense M8, M6 to M8 connection                          20.9%         20.9%
dense M8 (1.5 um every 5 um), M7 0.288 um under every M9 strap  1.40%         1.40%
as above, M7 0.16 um                                            1.51%         1.51%
as above, M7 0.288 um every other M9 strap                      1.50%         1.61% (VSS)
==============================================================  ============  ====================

Fix
---

* M8 straps 1.5 um wide every 5 um per rail, 1.0 um apart, the same as M9 (commit e3ef17c).
* M7 straps 0.288 um wide under every M9 strap, which cross the M6 straps and the M8 straps and join them with the same cut pitch and via choice as the old stacks. The old M6 to M9 stacks are gone.
* ``make ir-rank`` ranks the final layout with the power of the sign-off run, and ``make ir-alignments`` runs the sign-off command's power and IR checks at the two worst alignments other than the signed-off one, and at each rail's worst if those leave it out (``signoff/vxu-bumps.toml`` with the sources in build/bumps).

M7 loses 13% of its tracks to the straps (448,288 to 389,444 before derating), and no signal uses M8 or M9.
Global routing then ended with 11 gcell edges over the adjusted capacity, all with free tracks, against 24 before; detailed routing closed with no violation.
M7 carries 34.3 mm of the 372.9 mm of signal wire.

Results
-------

The whole sign-off on the new layout passed every check but the record (setup moved from +72.4 to +101.6 ps, beyond its 20 ps band), and ``make ir-alignments`` then ran the power and IR checks at the three alignments that the ranking chose.

===============  ===============  ===============  ==========================
move             VDD              VSS              run
===============  ===============  ===============  ==========================
0, 0             0.88% (ranking)  1.25%            whole sign-off, grid-2
10, 30           0.85%            **1.52%**        bumps-10-30, grid-2
10, 0            0.83%            1.48%            bumps-10-0, grid-2
30, 20           1.40%            0.97%            bumps-30-20, grid-2
===============  ===============  ===============  ==========================

The worst is now VSS at the move (10, 30), 10.6 mV at ``u_copy_c.u_sram_par`` (155.66, 53.90) um: 7.3 mV of it on M9 and M8 above the macro and 3.3 mV in the M7 to M5 straps and the macro's pin.

======================  ==============  ==============
figure                  signoff-6       grid-2
======================  ==============  ==============
setup at SS             +72.4 ps        +101.6 ps
hold at FF              +12.0 ps        +12.1 ps
placed cells            34,399          34,115
cell area               5,365.8 um2     5,358.9 um2
power (macros)          50.4 (36.8) mW  50.4 (36.8) mW
worst IR, any move      2.76% VDD       1.52% VSS
DRC, LVS                pass            pass
======================  ==============  ==============

Not checked
-----------

The alignments were ranked in 10 um steps, so a move between two steps could read a little more than its neighbours; the worst steps sit 0.5 points under the limit.
Bumps whose centre falls outside the die are not counted, as before, although a pad that overlaps the edge would feed the straps under it.
The macro's power comes from its typical-only Liberty view, so every figure here is an estimate.
