Supply mesh change: the trial on vxu_1g1 and the mesh of each layout (ir-mesh-1 to ir-mesh-5)
=============================================================================================

Release 1.6's finer ranking found the static drop over 2% on three released layouts, each at copy C's parity macro with the bumps moved 1.02 um in x, where the east column of VSS bumps has just left the die.
The 1.1 GHz grade was the worst (VSS 2.37% at (1.02, 34)), so the mesh was tried on its release 1.4.1 layout first, built again as the flow builds it (``make GRADE=1g1 start``: release 1.4's base from edcaf9c, then release 1.4.1's patch, matched to the digests that runs/base.csv now holds for release 1.4.1).
Each mesh was built by ``flow/mesh_plan.py`` and ``flow/mesh_eco.tcl`` on that start, with no signal wire moved, and ranked before any signal change was routed.
The drop figures are the sign-off command's power and IR checks (``signoff run signoff/vxu_1g1-bumps.toml --only power,ir``) at the alignments that the project's rankings found worst; the rankings' own figures rank the alignments only.

What the mesh is
----------------

The M8 straps of both rails and their V7 and V8 arrays are taken out and replaced with ``vxu_c``'s straps: 0.75 um wide every 2.5 um for each rail, 0.5 um apart, VSS on the lines of the released VSS straps and VDD 1.25 um above them, 42 straps a rail from the core's bottom to its top.
A V8 array joins every crossing of an M8 and an M9 strap of one rail.
A V7 array joins every crossing of an M8 strap and an M7 strap of one rail.

V7 was the question that the trial had to settle, since a metal-only change moves no signal wire and a V7 pad wider than its M7 strap could touch the routed M7.
The base's own V7 arrays have two columns of cuts at a 0.128 um pitch and an M7 enclosure of 0.064 um across the strap, so their M7 shape is exactly the 0.288 um strap.
The mesh takes the same rule, with as many rows as the 0.75 um strap takes (six, with M8's enclosure of 0.05 um), so every new V7 array lies inside both of its straps.
The rule is therefore V7 at every crossing, and no crossing needs room of its own.
The V8 arrays are cut the same way: 13 columns by 6 rows on a crossing of the 1.5 um M9 strap, and fewer columns where an M8 strap ends inside an M9 strap at the core's east edge.

Over copy C the mesh also takes ``vxu_c``'s denser straps, as far as the routed layers leave room.
Over the column's macros and their 1.08 um halo, M6 pairs every 1.5 um and M7 pairs every 1.28 um, 0.288 um wide, are laid where no signal shape of the layer (wire or via pad) and no other supply shape comes within 0.1 um, which is more than the 0.072 um that the layers' spacing tables ask of wide wires.
A strap is cut into pieces where a signal crosses its band, pieces shorter than 2.6 um are dropped, and so is any piece without a join.
The joins are the grid's own arrays: V5 to the macro grid's M5 straps, V6 between M6 and M7, and the V7 rule above to the new M8.

The first plan took a region for each macro of the column, and the halos of stacked macros overlap, so two plans overlapped there: the detailed router's check on that mesh found 62 violations (cut shorts on V7 and two M6 shorts between VDD and VSS).
The plan now takes the column's outline as one region, the mesh stage runs that check itself and fails on any violation, and every mesh below has none.

========================================  ===============  ===============  ===============
crossings and joins on vxu_1g1            VDD              VSS              source
========================================  ===============  ===============  ===============
M8 straps, released / new                 21 / 42          21 / 42          plan_report.txt
V8 arrays, released / new                 672 / 1,344      672 / 1,344
V7 arrays, released / new                 651 / 1,271      672 / 1,344
crossings of M8 and M7 with a V7          1,271 of 1,271   1,344 of 1,344
dense M6 pieces over copy C               45               46               91 of 114 bands
dense M7 pieces over copy C               8                4                13 of 14 bands, one without a join
V5 / V6 / V7 joins of the dense straps    148 / 423 / 218  164 / 279 / 82
========================================  ===============  ===============  ===============

The drop
--------

ir-mesh-1 is the new M8 with its V7 and V8 alone, and ir-mesh-2 the whole mesh, M8 and the straps over copy C (``make GRADE=1g1 mesh-rank``: the 10 um ranking with its edge shifts, the sign-off command's checks at its three worst alignments, the 1 um ranking around them, and the checks at its worst).
The start's figures are release 1.6's runs on the same layout (signoff-28).

============================================  ====================  ====================  ====================
vxu_1g1                                       start (signoff-28)    ir-mesh-1, M8 only    ir-mesh-2, M8 and
                                                                                          copy C's straps
============================================  ====================  ====================  ====================
signed-off alignment, VDD / VSS               0.96% / 1.33%         0.93% / 1.06%         0.88% / 1.05%
10 um ranking's worst (ranking's figure)      VSS 2.22% (1.02, 30)  VSS 1.71% (1.02, 0)   VSS 1.50% (1.02, 28.1)
10 um worst three, sign-off command           VSS 2.22%             not run               VSS 1.50%, VSS 1.49%,
                                                                                          VDD 1.38%
1 um ranking's worst, sign-off command        VSS 2.37% (1.02, 34)  VSS 1.84% (1.02,      VSS 1.61% (1.02,
                                                                    33.1)                 33.1)
============================================  ====================  ====================  ====================

Both parts count: the finer M8 takes the bump between two straps onto a strap within 1.25 um, and the straps over copy C carry the current from the new M8 into the macros' M4 pins through many more stacks.
The worst drop stays at copy C, now fed from a strap under every bump column.

The drop maps (``make GRADE=1g1 ir-maps``) solve the start and the mesh stage with the mesh stage's instance power, so that only the grid differs, at the start's released worst alignment (1.02, 34) and at the mesh's own worst (1.02, 33.1).
At (1.02, 34) the drop at copy C falls from VSS 2.369% on the start to 1.468% on the mesh; at (1.02, 33.1) from 1.798% to 1.611%.
The maps are drawn on one scale, 0 (blue) to 2% (red) of 0.7 V, in 0.5 um squares, with the sources of the solve in white.

.. image:: images/vxu_1g1_ir_start_VSS_1.02_34.png
.. image:: images/vxu_1g1_ir_mesh_VSS_1.02_34.png

The pictures ``runs/images/vxu_1g1_mesh_start.png`` and ``vxu_1g1_mesh_final.png`` show the straps on M5 to M8 over copies B and C before and after the change.

Each layout's own mesh
----------------------

Where V7 fits and where the straps over copy C find room depend on each layout's own routes, so each layout builds its own mesh from its own start and is ranked before its signal change is routed.
The rule of the trial holds on all three: every crossing of M8 and M7 takes a V7 array inside its straps.

=========================================  ====================  ====================  ====================
mesh stage                                 vxu_1g1 (ir-mesh-2)   vxu (ir-mesh-5)       vxu_t4 (ir-mesh-4)
=========================================  ====================  ====================  ====================
start                                      release 1.4.1         release 1.4.1         release 1.5
V7 arrays on crossings, VDD / VSS          1,271 / 1,344, all    1,271 / 1,344, all    1,280 / 1,344, all
dense M6 / M7 pieces over copy C           91 / 12               91 / 12               110 / 12
router's check on the new shapes           0 violations          0 violations          0 violations
signed-off alignment, VDD / VSS            0.88% / 1.05%         0.75% / 0.96%         0.84% / 0.88%
1 um ranking's worst, sign-off command     VSS 1.61% (1.02,      VSS 1.47% (1.02,      VSS 1.48% (1.02,
                                           33.1)                 33.1)                 33.1)
released worst, 1 um ranking               VSS 2.37% (1.02, 34)  VSS 2.17% (1.02, 34)  VSS 2.10% (1.02, 29.1)
=========================================  ====================  ====================  ====================

The drop maps of the other two layouts (``make ir-maps``) show the same change at copy C: in ``vxu`` VSS falls from 2.167% to 1.343% at (1.02, 34) and from 1.645% to 1.474% at (1.02, 33.1), in ``vxu_t4`` from 2.102% to 1.413% at (1.02, 29.1) and from 1.549% to 1.480% at (1.02, 33.1).

The 1.0 GHz grade's first mesh (ir-mesh-3) laid two M6 pieces over copy C to the west edge of the halo, 29 nm from the ends of two signal wires just outside it, because the plan looked for obstacles only along the strap's own span.
The router's check found five end-of-line and spacing violations there once the mesh stage ran it; the plan now counts shapes within 0.1 um beyond a strap's ends, which trims those two pieces by 71 nm and leaves both other layouts' plans as they were, and ir-mesh-5 ranks the corrected mesh.
ir-mesh-3 had given the same drop figures to the last digit.

No further lever of the plan was needed: every ranked alignment of the three mesh stages is within 2% on both rails, and the release runs signoff-34 to signoff-36 give the same figures on the final layouts (runs/release.rst).
