Closure of the shorter-outline derivative: layout-c-3 to layout-c-7, signoff-24 and signoff-25
==============================================================================================

Every layout here is ``make VARIANT=c layout`` at four threads, from synthesis to the views, on the 332-row outline and placement settings of runs/height-c.rst.
layout-c-3 is the working checkout's build of the flow as issue 27's part of the release left it (commit 6cbb84d's flow files), and it is byte for byte layout-c-2, the trial layout on which the height was judged.
layout-c-4 to layout-c-7 were built in worktrees of their own, each with one change of flow/settings.tcl or flow/cts.tcl on top of the one before (layout-c-4 aside, which was a branch of layout-c-3).
The power figures are the sign-off command's power check in the workload (``signoff run signoff/vxu_c-bumps.toml --only power,ir``, or the whole run where the table names one), and the hold cells are ``make VARIANT=c hold-cells``.

=====================================  ============  ============  ============  ============  ============
figure                                 layout-c-3    layout-c-4    layout-c-5    layout-c-6    layout-c-7
=====================================  ============  ============  ============  ============  ============
change                                 none          own buffer    repair of     and macros    and M8 at
                                                     for SRAM      late paths    with the      half pitch
                                                     gates         alone         mean
placement overflow (gcells)            8             8             8             8             10
setup after the tree (flow)            +57.6 ps      +87.6 ps      +27.8 ps      +27.5 ps      +33.1 ps
setup routed (flow)                    +111.9 ps     +121.8 ps     +83.0 ps      +91.1 ps      +89.5 ps
cells resized after the tree           7,239         6,430         3             not kept      11
hold cells, at SRAM inputs             431, 53       420, 52       476, 74       491, 90       391, 51
SRAM clock pins at SS, routed          250.0 to      238.0 to      not kept      255.6 to      255.8 to
                                       260.7 ps      263.1 ps                    260.1 ps      266.7 ps
power in the workload                  48.58 mW      48.60 mW      48.46 mW      48.47 mW      48.34 mW
clock power (sign-off command)         2.30 mW       not kept      2.29 mW       2.29 mW       2.18 mW
=====================================  ============  ============  ============  ============  ============

Repair with the margin
----------------------

The repair after the tree aims at the configuration's +50 ps goal with a margin (runs/height-c.rst, groute-c-3).
In layout-c-3 the tree left +60.6 ps before repair, and the repair still resized 7,239 cells (5,239 up, 1,147 down and 853 to another threshold) and removed 451 buffers: with a margin, the router's setup repair sizes every cell together, whichever endpoints are under it, most of them on paths that met it.
It reached +131.2 ps, of which hold repair and legalization left +57.6 ps, and the route stage's repair resized 570 more.
Cut to the steps that change a few cells at a time (layout-c-5, the hook ``setup_repair_options`` in tools/), the same repair resized 3 cells to reach its aim, the routed slack came out +83.0 ps, and the workload drew 0.12 mW less (48.46 against 48.58 mW): 0.07 mW in combinational cells, 0.05 mW in sequential cells and 0.015 mW in the clock.
The goal of +50 ps and the flow's margin stay as they were.

The SRAM clocks
---------------

The block clocks its macros 15 ps ahead of the registers' mean at SS by lifting each SRAM clock gate up its branch one buffer at a time.
In ``vxu_c``'s tree every such lift lands 32 to 43 ps ahead, beyond the 10 ps window, so the gates stayed, and the macros were clocked with the registers (layout-c-3: 250.0 to 260.7 ps routed, the registers' mean 258.1 ps on the sign-off command's extraction).
``make VARIANT=c sram-paths`` (signoff-24's extraction) gave the macros' paths:

=================================  =======================  =======================
SRAM pins                          layout-c-3 (signoff-24)  layout-c-7 (signoff-25)
=================================  =======================  =======================
read data to registers, setup SS   +466.3 ps                +440.2 ps
read address and enable, setup SS  +255.5 ps                +167.5 ps
write enable, setup SS             +195.9 ps                +144.2 ps
write data, setup SS               +232.9 ps                +183.8 ps
write address, setup SS            +455.1 ps                +352.4 ps
write data, hold FF                +9.4 ps                  +7.6 ps
other inputs, hold FF              +59.9 ps or more         +36.0 ps or more
macros' mean arrival at SS         254.9 ps (registers      259.3 ps (registers
                                   258.1 ps)                258.7 ps)
=================================  =======================  =======================

Neither the read paths nor the write paths need time from an earlier macro clock, and 53 of the 431 hold cells stood at the SRAM inputs.
layout-c-4 tried a buffer of its own for each SRAM gate on the branch above it, of the size nearest the target among BUFx2, BUFx3, BUFx4 and BUFx4f, where one buffer up overshot (a patch of flow/cts.tcl, not committed).
Six of the 18 pins took one (five BUFx4f and one BUFx3, each within 3.3 ps of the target), and eleven stayed, because one buffer up made a register later by more than half the window.
The SRAM inputs still took 52 hold cells, as the block's did after its advance (runs/hold-1.rst: 45 before, 60 after), and the workload drew 0.02 mW more.
An advance of 15 ps at SS is about 9 ps at FF, where the write data's hold is decided, so it took no hold cells off and cost clock buffers, and a whole lift would take 40 ps of the 65 ps skew bound.
``vxu_c`` therefore clocks its macros with the registers' mean (``sram_clock_advance`` 0), and the lift loop only pulls an SRAM gate that lands more than 10 ps after the mean; in layout-c-6 and layout-c-7 none did.

The IR drop between the steps
-----------------------------

On layout-c-3 ``make VARIANT=c ir-fine`` (1 um steps in x and y within 5 um of the three worst alignments of the 10 um ranking, 192 distinct solves) found VSS 2.16% at (1.02, 34), where the 10 um ranking had 1.89% at (1.02, 30), and the sign-off command's check there gave 2.1509% (signoff-24).
The drop jumps by up to 0.7 points between neighbouring 1 um steps in y, with a period of 5 um, the pitch of the M8 straps.
The sign-off command feeds each bump at one point on each M9 strap under its pad, at the bump's y, and M9 meets the M8 straps of its rail only where they cross.
A bump whose centre falls between two VSS M8 straps (1.5 um wide, 3.5 um apart) therefore feeds the mesh along up to 1.75 um of M9 alone, and at (1.02, 34) the 22 sources all lay 1.17 um from the nearest one.
ir_breakdown.py on that solve put 14.25 of the 15.06 mV at copy C's lowest macro pin above M9, in the mesh.
layout-c-7 gives ``vxu_c``'s M8 straps half the width at half the pitch (0.75 um every 2.5 um for each rail, 0.5 um apart, which the M8 spacing table allows below 1 um of width), the same metal, so that no bump lies more than 0.875 um from a strap of its rail.
The M9 straps, which are the supply pins, stay.
The placement changed with it (10 gcells of overflow, 1 in the crossbar's rows), and at the signed-off alignment the drop fell from 1.35% to 1.17% (VSS).
The height rule's three seeds, placed again with these straps, overflow in 10, 24 and 7 gcells (seed 1 is layout-c-7, place-c-26 and place-c-27 the others), at most 4 in the crossbar's rows; seed 2 is over the plan's 17 gcells, 7 of them at column A's south end and 13 scattered.
The outline was locked at 332 rows before this change and stays, and the released seed-1 placement routes with no router violation; the scatter is of the kind that runs/height-c.rst records for every change of the inputs.

========================================  ==============  ==============
ranking on the final layout's power       layout-c-3      layout-c-7
========================================  ==============  ==============
10 um steps and edge shifts, worst        VSS 1.96%       VDD 1.80%
                                          (1.02, 0)       (21.02, 31.9)
1 um steps around the three worst         VSS 2.16%       VDD 1.90%
                                          (1.02, 34)      (24.02, 31.9)
sign-off command at the worst found       VSS 2.1509%     VDD 1.9053%
                                          (signoff-24)    (ir-c-3)
========================================  ==============  ==============

Whole sign-off runs
-------------------

signoff-24 is ``make VARIANT=c signoff JOBS=8`` in the working checkout on layout-c-3 (the flow files of 6cbb84d, with the finer ranking of 6b1df9b): SIGNOFF FAIL on the record check alone, which had no row for ``vxu_c`` yet, and 28 checks passed, goals among them (48.579 mW, +120.8 ps at SS, +6.1 ps at FF, 4,883.8 um2).
Its finer ranking failed at (1.02, 34) as above.

signoff-25 is the same command on layout-c-7 at commit b1c1ea2, whose final DEF and GDS are layout-c-7's byte for byte: SIGNOFF FAIL on the record check alone again, and every other check passed, goals among them.
It was stopped during the IR alignments, to free the machine for the release runs; ir-c-3 (``make VARIANT=c ir-fine-trial`` on layout-c-7 in its worktree) had ranked the same layout with the same instance power (48.336 mW), and the release runs ran the whole chain.

==========================================  ================================================
figure                                      signoff-25
==========================================  ================================================
setup at SS, hold at FF                     +111.4 ps, +5.4 ps (+10.0 ps on the ECO stage's
                                            own extraction, its margin)
power in the workload                       48.336 mW (goal 48.6)
cell area                                   4,844.8 um2 (goal 4,950)
hold cells                                  391 (229 at scan inputs, 51 at SRAM inputs)
own clock-tree check at SS                  274.7 ps, 41.2 ps skew (held to 65)
SRAM clock pins at SS                       255.7 to 266.8 ps, mean 259.3 ps against the
                                            registers' 258.7 ps
spares                                      720 in 24 groups, worst distance 18.8 um (INVx1)
REVISION ties                               32 (28 TIELO, 4 TIEHI), one load each
CLEAR                                       on scan chain 8 of the final layout
==========================================  ================================================

The REVISION ties were counted on the final DEF (each u_apb.u_revision cell and the pins of its net), and CLEAR is ``u_apb.snapshot_clear_q`` in build/c/eco/scan_chains.txt.
The release runs on a clean checkout are in runs/release.rst.
