Lousada-VXU metal-only changes
==============================

A metal-only change keeps every cell, fill cell, pin and the outline of a released layout and
changes only metal and via layers. The masks of the base layers are reused, and only the changed
metal and via masks are made again. Release 1.4 is the base of both speed grades. Release 1.4.1
(SNAPSHOT bit 2, CLEAR, and REVISION 0x00010401) was its first metal-only change, on the signal
layers alone. Releases 1.4.2 of both grades and 1.5.1 of ``vxu_t4`` replaced the supply mesh on M6
to M9, put CLEAR's spare flip-flop on a scan chain in the grades, and advanced REVISION to
0x00010402 and 0x01010501. Releases 1.4.3 of both grades, 1.5.2 of ``vxu_t4`` and 1.6.1 of
``vxu_c`` mend error injection at target 6 on the signal layers alone, in all four configurations,
with REVISION 0x00010403, 0x01010502 and 0x02010601. This runbook gives the steps as they were run
for these releases, so that the next change can follow them.

What a change can use
---------------------

Each configuration carries 24 groups of 30 spares and two tie cells, described in the
specification's section "Spare cells and the REVISION register". ``make spares`` lists them by kind
and group on a final layout. After releases 1.4.3, 1.5.2 and 1.6.1 these are left, free ones being
spares that drive nothing and read only tie cells (release 1.4.1 used 38 in each grade, release
1.4.2 none, and releases 1.4.3, 1.5.2 and 1.6.1 seven, eight in ``vxu_1g1``):

========  ===========  =======  ==================
kind      ``vxu_1g1``  ``vxu``  ``vxu_t4``, ``vxu_c``
========  ===========  =======  ==================
OAI22     144          144      144
INVx1     106          107      119
SDFHx1    94           94       95
AOI22     61           61       71
NAND2     47           47       48
NOR2      45           45       47
BUFx2     24           24       24
BUFx4     15           15       24
AOI21     24           24       24
OAI21     24           24       24
XOR2      24           24       24
XNOR2     24           24       24
OR2       22           22       23
AND2      20           20       22
========  ===========  =======  ==================

Any pin of any cell may also move to another net, and a tie cell's output may take more loads.
The spares' outputs are open and their inputs sit on their group's TIELO net, so a spare that a
change uses gives up its tie connections pin by pin. A spare flip-flop is in no scan chain until a
change puts it on one: release 1.4.2 put CLEAR's on the APB clock's chain, so that the state that
it holds is reached by scan again (review row C6), and releases 1.4.3, 1.5.2 and 1.6.1 put the took
flag on a ``clk`` chain. A new register from a spare joins a chain in the same change.

Steps
-----

1. Write the RTL change and its tests first, from the specification. The function must be one that
   a few gates and flip-flops can make on the base netlist. A change that needs new registers in
   many places, or wide logic, cannot be made from spares and needs new base layers.

2. Name the start. The start of a change is the last released layout of each configuration.
   ``eco/base.txt`` names the commit that builds them, its folder (``build/base``) and each
   configuration's release there: 33bce48 builds release 1.4.2 of both grades, 1.5.1 of ``vxu_t4``
   and 1.6 of ``vxu_c``. The flow extracts that commit with ``git archive`` and runs its own makefile
   in one copy for all four configurations, with git pointed at this checkout's history, since that
   commit builds its own starts the same way (release 1.4 from edcaf9c, 1.5 from 82e7ff6).
   ``runs/base.csv`` holds the SHA-256 digests of each configuration's final DEF and GDS as each
   release recorded them, and ``make start-check`` refuses a start whose digests differ from its
   configuration's row for that release. Rebuilding therefore needs a clone with the history.

3. Write the patch. A patch is a text file of ``net NAME`` lines (a new net) and
   ``connect INSTANCE PIN NET`` lines (a pin moved to a net), with comments, and a generator writes
   it from the start's netlist, DEF and chain trace, so that ``make inject-patch`` can regenerate it
   and refuse a committed patch that differs. For releases 1.4.3, 1.5.2 and 1.6.1 it is
   ``eco/inject_NAME.patch`` from ``eco/inject_patch.py`` for the configuration NAME. The generator
   takes the nearest free spare of each kind, a free one being a spare that drives nothing and reads
   only tie cells, since the earlier changes used some. Registers keep their names in the netlist,
   so the change's inputs that are register outputs or next states are found by name. The other
   nets that it reads (stage, ``flip_head & head_counts`` and ``entry_failed``) are found by
   function: every net in the cone of the register that each feeds is simulated on random register
   states and compared with the RTL's expression. The states come in five bands of density from
   1/16 to 15/16, because with uniform states a wide OR is nearly always true and its input passes
   for it, and among the matches the one fewest cells from that register is taken. A new register
   from a spare joins a chain between two flip-flops of its own clock (``chain_insert`` in
   ``eco/revision_patch.py``), and REVISION's changed bits move to the nearest tie of the other kind
   (``revision_moves``, which reads each bit's load pins in a netlist in which every tie drives its
   own bit: release 1.4's for the grades, 1.5's for ``vxu_t4`` and the start for ``vxu_c``).

4. Check the function before any routing. The metal-only stage writes the patched netlist to
   ``build/.../metal/vxu.v``, and the sign-off command's ``equiv`` check proves it equal to
   ``files.synth``, the new RTL's synthesis; ``signoff run signoff/NAME.toml --only
   equiv,structure,crossings,frozen`` runs it with the other logic checks in a few minutes, before
   the whole sign-off. Registers are paired by their next states, so a spare flip-flop pairs with
   the RTL's new register only when its next state is exactly that register's; a patch that reads a
   wrong net leaves both without a partner. For releases 1.4.3, 1.5.2 and 1.6.1 this check refused
   three drafts of the patch: spares that release 1.4.1 had used, a net that matched
   ``flip_head & head_counts`` only on uniform random states, and, on ``vxu_c``, a net that matched
   stage on random states but was not the hold multiplexer's select.

5. Route the change: ``make GRADE=... final`` runs ``flow/metal_eco.tcl``, which reads the start's
   database, applies the patch, refuses any cell that was added, moved, resized or turned, destroys
   the routes of every net that the patch touched, and routes them again with an incremental
   global route and the detailed router. It writes the final DEF, database, netlist and parasitics,
   the timing of the changed paths (``timing_changed.rpt``), hold into each scan input on a changed
   net at the fast corner, the new chain trace and a summary, and fails on any router or antenna
   violation. ``flow/layer_diff.py --supply-kept`` then compares the start's DEF and the final one
   and fails unless no supply wire or via changed, no signal wire or via changed above M7, and every
   signal net that changed is one that the patch touched or one that the router moved with its pins
   unchanged, at most 40 of them (``layers.txt``, ``nets_rerouted.txt``, ``nets_moved.txt``). Look
   at the changed paths before signing off: the first routed draft of release 1.4.3 read the
   retirement parity error, the latest signal of the retirement decision, and left +2.6 ps in
   ``vxu_1g1``; the patch now reads ``entry_failed``, which arrives before it.

6. Freeze the start in the configuration. Each configuration has a ``[frozen]`` table with the
   start's DEF as ``start``, ``keep = ["base_layers", "pins", "outline"]``, and the layers that the
   change did not need (M8, M9, V7 and V8), with a reason for each layer that changed. The crossing
   of any new register gets its scheme.

7. Sign off as for any release, from one clean checkout: ``make signoff`` for each configuration,
   then the ``--release`` runs. ``make signoff`` also runs start-check, the layer comparison, the
   abstract's pins and the chain trace, each with its self-test.

8. Record the runs in ``runs/`` and the review's findings with their tests, give the new REVISION in
   the interface and the README, and add the final DEF and GDS digests of each changed layout to
   ``runs/base.csv`` under the new release, since they are the start of the next change.

A supply mesh change
--------------------

Releases 1.4.2 and 1.5.1 change the supply mesh of a released layout, which the steps above do not
touch. The scripts of this section (``flow/mesh_plan.py``, ``flow/mesh_eco.tcl``,
``flow/picture_mesh.tcl``, ``flow/ir_map.py``) and the patches of releases 1.4.1 and 1.4.2
(``eco/clear_*.patch`` from ``eco/clear_patch.py``, ``eco/revision_*.patch`` from
``eco/revision_patch.py``) stay in the tree, but the build no longer runs them: the make targets
named below are those of a checkout of 33bce48, which builds releases 1.4.2 and 1.5.1 with them. The mesh is built on the start before any signal change, judged on its own drop, and the
signal change is routed on it. Every step is a make target of the configuration (``GRADE=1g1``,
none, or ``VARIANT=t4``), and ``make signoff`` runs the checks of steps 4 and 5.

1. Plan and lay the mesh: ``make mesh``. ``flow/mesh_plan.py`` reads the start's DEF and writes the
   plan: the M8 straps and their V7 and V8 arrays go, ``vxu_c``'s M8 straps take their place (0.75 um
   every 2.5 um for each rail), and an array of the base's own V7 or V8 rule, cut to the overlap of
   the two straps, joins every crossing of one rail. Over the columns in ``MESH_DENSE_COLUMNS``
   (copy C) it adds M6 and M7 straps wherever no signal shape of the layer comes within 0.1 um, in
   pieces that each have a join. ``flow/mesh_eco.tcl`` lays the plan on the start's database with
   no cell and no signal wire touched, and fails if a signal wire changed, if either supply net is
   not in one piece, or if the detailed router's check finds any violation against the routed
   wires. ``plan_report.txt`` counts the straps, crossings and joins of each rail.

2. Judge the drop before the signal change: ``make mesh-rank`` ranks the mesh stage (the 10 um
   ranking with its edge shifts and the 1 um ranking around its three worst alignments) and runs the
   sign-off command's power and IR checks at the worst ones, and ``make ir-maps`` draws both rails
   on the start and on the mesh at the mesh's worst alignment and at the start's released worst. The
   drop must be within 2% per rail at every ranked alignment. Where it is not, the levers left in
   the metal layers are denser V8 arrays down to the rule's cut pitch and the same straps over copy B
   (``MESH_DENSE_COLUMNS``), each judged the same way before the next.

3. Route the signal change on the mesh: ``make final``. ``make revision-patch`` regenerates the
   patch from the start and refuses a committed one that differs. ``flow/metal_eco.tcl`` applies it
   to the mesh stage and routes the touched nets, reports hold into every scan input on a changed
   net at the fast corner (at least the ECO stage's 10 ps margin), and writes the chain trace of the
   new layout. ``flow/layer_diff.py`` then compares the start's DEF and the final one, wires apart
   from via pads, and fails unless no M9 wire changed, supply wires changed on M6 to M8 alone, supply
   vias on V5 to V8 alone, signal routes on M1 to M7 alone, and every signal net that changed is
   either one that the patch touched or one that the router moved with its pins unchanged, at most
   40 of them (``nets_moved.txt``).

4. Freeze the start in the configuration. The ``[frozen]`` table has the start's DEF as ``start`` and
   ``keep = ["base_layers", "pins", "outline"]``, with no layer: the check counts each via's shapes
   on both of its metals, so the moved V8 arrays change M9 and the rerouted nets' V1 pads change M1,
   though no M9 or M1 wire changed. Three own checks stand in where the frozen check cannot: ``make
   compare-abstract`` compares the new abstract's outline and pins, the M9 supply straps among them,
   with an abstract of the start, ``make layer-diff`` holds the wires layer by layer as in step 3,
   and ``make check-chains`` traces every chain of the final layout against its chain trace. Each
   has a self-test that must refuse its damaged inputs (``-selftest``).

5. Sign off as for any release, from one clean checkout: ``make signoff`` for each configuration,
   the ``--release`` runs, and the records. Then add the final DEF and GDS digests of each changed
   layout to ``runs/base.csv`` under the new release, since they are the start of the next change.

Checks run for releases 1.4.3, 1.5.2 and 1.6.1
----------------------------------------------

The closing runs of releases 1.4.3, 1.5.2 and 1.6.1 (``runs/release.rst``) started from one clean clone of dc57f7f:

==================================================  ==========================================================
command                                             what it checked, and its result
==================================================  ==========================================================
``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``    release 1.4.2 rebuilt from 33bce48 and start-check passes;
                                                    inject-patch passes; the patch moved 30 pins onto 8
                                                    spares with no router or antenna violation; the sign-off
                                                    run passed (signoff-38), equiv against the mended RTL's
                                                    synthesis and frozen 7 of 7 among its checks; the layer
                                                    comparison (``--supply-kept``), the abstract's pins and
                                                    the chain trace passed, and their self-tests refused every
                                                    damaged input
``make signoff SIGNOFF_ARGS=--record``              the same for the 1.0 GHz grade (signoff-39), open on the
                                                    power goal alone
``make VARIANT=t4 signoff SIGNOFF_ARGS=--record``   the same from release 1.5.1 (signoff-40)
``make VARIANT=c signoff SIGNOFF_ARGS=--record``    the same from release 1.6 (signoff-41)
``signoff run signoff/NAME.toml --release``         release-13 to release-15, for ``vxu_1g1``, ``vxu_t4`` and
                                                    ``vxu_c``
==================================================  ==========================================================

Checks run for releases 1.4.2 and 1.5.1
---------------------------------------

The closing runs of releases 1.4.2 and 1.5.1 (``runs/release.rst``) started from one clean checkout of 33bce48:

==================================================  ==========================================================
command                                             what it checked, and its result
==================================================  ==========================================================
``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``    base-check, patch-check and start-check pass; the mesh
                                                    stage has no violation of the router's rules; the patch
                                                    moved 5 pins, and the router moved 1 further net; the
                                                    sign-off run passed (signoff-34), frozen 3 of 3; the
                                                    layer comparison, the abstract's pins and the chain trace
                                                    passed and their self-tests refused every damaged input
``make signoff SIGNOFF_ARGS=--record``              the same for the 1.0 GHz grade (signoff-35), open on the
                                                    power goal alone
``make VARIANT=t4 signoff SIGNOFF_ARGS=--record``   the same from release 1.5's layout (signoff-36), one pin
                                                    moved, no net moved; the spare cases not applicable
``signoff run signoff/vxu_1g1.toml --release``,     release-11 and release-12
``signoff run signoff/vxu_t4.toml --release``
==================================================  ==========================================================

Checks run for release 1.4.1
----------------------------

These are the commands and checks of release 1.4.1's closing runs (``runs/release.rst``, section
"Release 1.4.1"), from one clean checkout with build/ linked to an empty folder:

==================================================  ==========================================================
command                                             what it checked, and its result
==================================================  ==========================================================
``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``    base rebuilt from edcaf9c, ``base-check`` and
                                                    ``patch-check`` pass; the metal-only stage moved 282 pins
                                                    onto 38 spares with no router or antenna violation; the
                                                    sign-off run passed (signoff-19), frozen among its checks
                                                    (0 cells added, removed, resized or moved; 95 nets
                                                    routed again; M8, M9, V7, V8, the base layers, pins and
                                                    outline unchanged), equiv against the new RTL's synthesis
                                                    and rtl against the new RTL; the own checks passed
``make signoff SIGNOFF_ARGS=--record``              the same for the 1.0 GHz grade (signoff-20), open on the
                                                    power goal alone; 220 nets routed again
``signoff run signoff/vxu_1g1.toml --release``      release-7
``make review-clear``, ``make bench``               the clearing snapshot's review bench and the testbench's
                                                    twelve runs, ``clear`` among them
==================================================  ==========================================================

While the patch was written, the 1.1 GHz grade's first patch (before its trunk buffers were added)
was proved equal to the new RTL's synthesis with the flow's equivalence tool (``tools/README.rst``),
and the unpatched base failed the same proof. The sign-off command's equiv check then passed on
both grades' final patches.
