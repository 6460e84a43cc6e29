synth-3: first synthesis of the full RTL and the working-file depth trial
=========================================================================

The run is ``make synth`` at 8 threads on commit 6e2cf48 with uncommitted RTL changes.
That RTL was committed unchanged as e0dec71 shortly after, so we name it by that commit.
The trial runs below were synthesized from a slightly earlier state, which differs from e0dec71 only in comments, assertions and declarations and gives a byte-identical netlist at depth 12.
The control RTL was still being fixed while we ran, and two earlier states of the same day gave 26,512 cells (synth-1) and 26,727 cells (synth-2).
Tool log lines are in ``tools/logs/synthesis.txt``.

Synthesis maps to the slow-corner LVT and SLVT libraries with the hierarchy kept for counting, and optimizes across module borders.
Counts below are standard cells and leave out the nine macros.

Cells by module
---------------

========================================  ======  ==========  ===========  ====  ===========  ==============
module (instance)                         cells   flip-flops  clock gates  SLVT  cells at 16  plan estimate
========================================  ======  ==========  ===========  ====  ===========  ==============
``vxu_permute`` (``u_permute``)           5,792   489         0            16    5,754        7,000
``vxu_wfile`` (``u_wfile``)               5,360   2,244       12           2     6,865        17,000
``vxu_adder`` without the residue checks  3,998   667         0            29    3,864        7,000
``vxu_residue`` (``u_adder.residue``)     1,161   94          0            66    1,148        3,000
``vxu_operand`` (``u_operand``)           4,671   703         3            25    6,127        9,000
``vxu_retire`` (``u_retire``)             2,190   375         2            2     2,702        5,000 with APB
``vxu_apb`` (``u_apb``)                   1,342   423         23           0     1,285
``vxu_regfile`` wrappers (``u_regfile``)  429     0           0            1     421          9 macros
reset synchronizers                       11      4           0            0     11
top level (``vxu``)                       2,078   0           0            100   2,225
total                                     27,032  4,999       40           241   30,402       48,000
========================================  ======  ==========  ===========  ====  ===========  ==============

The columns up to SLVT are for depth 12, and "cells at 16" is the same RTL synthesized at depth 16 (synth-4).
SLVT is 0.9% of the cells at 12 and 1.9% at 16.
The block comes to 56% of the planned 48,000 cells.
The working file is the largest miss against the estimate, at 5,360 cells for 12 entries against 17,000, because its storage maps onto 2,244 flip-flops behind 12 clock gates and its read selects onto wide AND-OR cells.
The standard-cell area is 3,967 um2, against 5,535 um2 before growth in the floorplan estimate of the specification.

With ideal clocks and wires estimated by fan-out, the worst slack is -32.9 ps (TNS -38.8 ps).
With the layout estimate (wires, a clock tree and port buffers), the 1,000 ps clock is met with 1 ps to spare.
The latest path runs from ``u_operand.operand_a_q[2]`` to ``u_adder.residue.fold_a[2]``, the operand residue fold of the add pipe.

Working-file depth trial
------------------------

Each depth was synthesized with ``WF_DEPTH`` overridden at elaboration in a scratch copy of the synthesis script, so the RTL was not changed.
Each netlist was then taken through the layout flow of place-6 in a scratch tree, to count placed cells.
Depth 12 is synth-3 and place-6 themselves.

=====  ==========  ==========  ===========  =============  ======  =========  =============  ======  ========
depth  synthesis   flip-flops  ``u_wfile``  ``u_operand``  placed  cell area  core           WNS     overflow
       cells                                               cells   (um2)      (um)           (ps)    (tracks)
=====  ==========  ==========  ===========  =============  ======  =========  =============  ======  ========
8      23,656      4,216       3,553        3,698          27,059  4,042      144.6 x 96.4   +100.3  417
10     25,355      4,613       4,368        4,224          28,919  4,339      148.2 x 98.8   +75.8   63
12     27,032      4,999       5,360        4,671          30,587  4,630      151.5 x 101.0  +96.7   19
16     30,402      5,771       6,865        6,127          34,618  5,301      158.8 x 105.8  +89.2   40
=====  ==========  ==========  ===========  =============  ======  =========  =============  ======  ========

Each entry costs about 840 cells after synthesis and 945 after placement, split between the working file, the operand selects and retirement.
No depth from 8 to 16 comes near 48,000 placed cells, which would take about 31 entries.
By the rule in the specification (Working file), which asks for the depth nearest 48,000 cells above the throughput minimum of 10, the answer is 16.

We recommend keeping the default of 12.
Above 10 entries the depth buys no throughput, and 12 leaves two entries of margin over the minimum that the specification derives.
Depth 16 adds 3,370 cells and 670 um2 of cell area only to come nearer a size estimate, and widens the selects of all four working-file read ports, whose slack the specification (Timing budgets) asks to be reported port by port.
At placement all four depths meet timing with margin, so timing does not decide between them yet.
Depth 8 is below the minimum, and its smaller core leaves only 6 um of rows above and below the 84 um macro columns, which shows in its overflow of 417 tracks.
Whichever depth is chosen, the size table of the specification should carry the measured counts.

Depth 16 in the committed RTL
-----------------------------

Commit def6098 sets ``WF_DEPTH`` to 16 by the rule of the specification, and its message reports that the testbench's twelve runs pass at that depth with one operation per cycle. We did not rerun them.
synth-4 is ``make synth`` on that commit, with no uncommitted RTL changes.
Its netlist is byte-identical to the trial at 16: 30,402 cells, 5,771 flip-flops and 44 clock gates.
With ideal clocks and fan-out wires its worst slack is -57.7 ps (TNS -488.3 ps), and the layout estimate meets the clock with 1 ps to spare.
The placement of this netlist is place-8.

Not checked here
----------------

We did not measure throughput in these runs. Depths 8 and 10 were never simulated.
