Lousada-VXU integration notes
=============================

Lousada-VXU is delivered as the hard block ``vxu``, one per core, placed beside the issue unit with the load-store unit across the core.
It contains its nine SRAM macros and its own clock trees, and it is fed from the core's grid through its M9 straps.
The ports, the protocol and the APB registers are specified in "Lousada-VXU interface", and the design behind them in "Lousada-VXU specification".
Every figure below comes from the closing layout of release 1.2, 160.92 x 108.0 um, of run signoff-8 (the whole sign-off run on the layout of commit 4827c92), whose figures the closing run signoff-10 repeated exactly, unless a table names another run.
Release 1.2 is not signed off, because its power goal is open (see the README), and release 1.1 stays the signed-off release.
Release 1.3 adds a 1.1 GHz speed grade of the same block, whose differences are in "The 1.1 GHz speed grade" below; every other figure in these notes is that of the 1.0 GHz grade.

Hand-off views
--------------

``make views`` writes every view into build/views from the final database in build/final.
The repository keeps no netlists, layouts or parasitics, so the views are built from a clean checkout and handed over with the release.
Each timing view comes from a layout-tool session of its own corner, because with both corners loaded every view gets the slow corner's clock-to-output delays.

==================  ==========================  ==================================================================
view                file                        content
==================  ==========================  ==================================================================
GDS                 ``vxu.gds``                 the routed block, standard cells merged in, SRAM cells empty
LEF                 ``vxu.lef``                 abstract with the outline, the pins, the M9 supply pins and the obstructions
netlist             ``vxu.v``                   Verilog of the routed block, with the scan flip-flops and chains
SPEF SS, FF         ``vxu_ss.spef``, ...        the layout tool's extraction, in the session of each corner
Liberty SS, FF      ``vxu_ss.lib``, ...         timing model of the functional mode, setup at SS, hold at FF
SDC func, shift     ``vxu_func.sdc``, ...       integration constraints, with this layout's clock insertion
==================  ==========================  ==================================================================

The models are written from a copy of the block's constraints without ``set_driving_cell``, since the model would otherwise count the clock port's driver into every arc, and with ``scan_en`` held low, as the sign-off command times the block.
They are also timed as the sign-off command times the block, with two inputs of one gate that share a net switching one at a time.
Synthesis now maps to the narrow (xp) cell sizes too, which leaves 186 such gates in release 1.2's netlist against 9,194 in release 1.1's (an ``OAI322xp33`` with ``A2`` and ``A3`` on one net, for example).
Timed otherwise, the layout tool's timer counts each such pair as switching together, which made one such gate on an APB path 9.4 ps slower at SS.
That delay is physical, but no sign-off figure of the block holds it, so a model that carried it would disagree with the block as the sign-off command times it.

The 1.1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the same RTL, outline, pins and function with ``clk`` at 909 ps, signed off with the configuration ``vxu_1g1`` (closing run signoff-14, release run release-5).
``make GRADE=1g1 views`` writes its views into build/1g1/views from its own synthesis and layout in build/1g1.
The port budgets outside the block are those of the 1.0 GHz grade in nanoseconds, so the core's units need not deliver anything earlier, and the scan budgets stay 40% of the period.

==================  ==================================================================================
view                between the two grades
==================  ==================================================================================
LEF                 the same file, byte for byte: outline, every pin, the supply pins and the obstructions
GDS, netlist        another layout of the same RTL: other cells, placement and wires, the same pins
SPEF SS, FF         differ with the layout
Liberty SS, FF      differ: the grade's arcs, with its own clock-to-output delays and insertion
SDC func            ``clk`` at 909 ps, resets bounded by 909 ps, scan budgets 363.6 ps, and the grade's insertion
SDC shift           the same budgets, with the grade's insertion
==================  ==================================================================================

The grade's insertion in its integration SDC is 252.1 ps for ``clk`` at SS (maximum delays) and 128.8 ps at FF (minimum delays), against 259.7 and 135.0 ps in the 1.0 GHz grade, and 50.1 and 24.9 ps for ``apb_pclk``.
Its tree spans 234.8 to 283.6 ps at SS (48.8 ps of skew) and 140.0 to 169.2 ps at FF (29.3 ps) over the 5,731 ``clk`` sinks, by the route stage's clock report.
A core that takes either grade therefore places and connects it in the same way, and only its timing views and its clock spine's early delivery follow the grade.

Releases 1.4 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays both grades out again with 720 spare cells and the REVISION register, at the same outline, pins and edge straps, and its LEF is the same as release 1.3's in each grade.
Release 1.4.1 is a metal-only change of release 1.4 in each grade: the same cells and fill in the same places, the same pins and outline and the same supply mesh on M8 and M9, with 38 spares rewired on M1 to M7.
A core that took release 1.4 keeps its placement of the block and every connection to it, and takes new timing views and the new GDS.
The views of release 1.4.1's closing runs (signoff-19, signoff-20) against those of release 1.4's (signoff-15, signoff-16) compare as follows in both grades.

==================  ==================================================================================
view                release 1.4.1 against release 1.4
==================  ==================================================================================
LEF                 the same file, byte for byte
GDS                 the same cells and fill, new wires and vias on M1 to M7 and V1 to V6
netlist             the spares that the change uses are connected, and REVISION bit 0 reads its TIEHI
SPEF SS, FF         differ on the rerouted nets
Liberty SS, FF      differ by the insertion, under 1 ps
SDC func, shift     the same budgets; the insertion differs by under 1 ps (``clk`` 252.8 against 252.9 ps at
                    SS in the 1.1 GHz grade, 270.8 against 271.3 ps in the 1.0 GHz grade)
==================  ==================================================================================

The four-thread derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``vxu_t4``, the block for a four-thread core ("Lousada-VXU specification", Four-thread derivative), signed off at 1.0 GHz with the configuration ``vxu_t4``.
``make VARIANT=t4 views`` writes its views into build/t4/views, under the cell name ``vxu_t4`` and with file names that begin with it (``vxu_t4.lef``, ``vxu_t4_ss.lib`` and so on), so that both blocks' views can sit in one library.
It takes the block's place in a core's floorplan, and ``make VARIANT=t4 compare-lef`` compares its abstract with the block's from the same checkout.

==================  ==================================================================================
view                ``vxu_t4`` against ``vxu``
==================  ==================================================================================
LEF                 the same outline (160.92 x 108.0 um), every pin of the block in the same shape and
                    place, the M9 supply pins the same; ``issue_thread[0]`` and ``complete_thread[0]``
                    take the places of the scalar pins, and ``issue_thread[1]`` (y = 38.028 um) and
                    ``complete_thread[1]`` (y = 46.572 um) are new, on M4 at the west edge
GDS, netlist        another layout: nine ``fakeregfile_128x64`` cells (8.36 x 33.6 um, empty in the GDS)
                    in columns 100.99 um tall, other cells and wires
SPEF, Liberty, SDC  the derivative's own, with the two new pins in the issue and completion groups
REVISION            reads 0x01010502 (variant 1 in bits 31:24) from release 1.5.2
==================  ==================================================================================

The new pins have the budgets of their groups: ``issue_thread[1]`` 450 ps outside the block like every issue input, and ``complete_thread[1]`` 400 ps like every completion output.
Every shared pin's function is unchanged, and the core drives bit 1 of the thread for the derivative only.

The shorter-outline derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds ``vxu_c`` ("Lousada-VXU specification", Shorter-outline derivative), the two-thread block in an outline of the block's width and 91.8 um of height, for a core that gives each slice less height, signed off at 1.0 GHz with the configuration ``vxu_c``.
``make VARIANT=c views`` writes its views into build/c/views, under the cell name ``vxu_c`` and with file names that begin with it (``vxu_c.gds``, ``vxu_c.lef``, ``vxu_c.v``, ``vxu_c_ss.lib``, ``vxu_c_ff.lib``, ``vxu_c_ss.spef``, ``vxu_c_ff.spef``, ``vxu_c_func.sdc`` and ``vxu_c_shift.sdc``), each timing view written in a session of its own corner, and ``make VARIANT=c check-views`` compares its timing models with the flat layout as for the block.

==================  ==================================================================================
item                ``vxu_c`` against ``vxu``
==================  ==================================================================================
outline             160.92 x 91.8 um (14,772 um2) against 160.92 x 108.0 um
south pins          the same places, shapes and layer
north pins          the same x, shapes and layer, on the north edge 16.2 um lower
west pins           the same groups, layer and order, their places scaled to the height
                    ("Lousada-VXU interface", Pin positions); ``clk`` and ``rst_n`` unchanged
supply pins         the M9 straps at the same x and width, over the lower height
ports, registers    the same, with the same budgets in both SDC views
GDS, netlist        another layout: the nine ``fakeregfile_64x64`` cells in columns 84.16 um tall,
                    2.76 um above the core's south edge, other cells and wires; M8 straps at half
                    the block's pitch inside the block
Liberty, SPEF, SDC  the derivative's own: its clock insertion at SS and FF goes into its SDC views
REVISION            reads 0x02010601 (variant 2 in bits 31:24) from release 1.6.1
==================  ==================================================================================

``flow/lef_compare.py --shorter`` holds the derivative's hand-off LEF to the block's (release 1.6's views): 145 south, 145 north, 144 west and 2 supply pins compared, and the 11 west buses in the block's order.
A core that swaps ``vxu`` for ``vxu_c`` keeps every net to the south and north pins where it was, reaches the west pins at their new heights in the same order, and drops the slice's row by 16.2 um.
It can rely on the same function, registers, port budgets and supply pins, and must take the derivative's own timing views, whose clock insertion differs from the block's, and REVISION's new value.
The bumps keep their 40 um pitch over the lower die, and the derivative's drop stays within 2% at every alignment that its released layout's rankings take (10 um steps with the edge shifts, and 1 um steps within 5 um of the three worst).

Releases 1.4.3, 1.5.2 and 1.6.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4.3 of both grades, 1.5.2 of ``vxu_t4`` and 1.6.1 of ``vxu_c`` are metal-only changes of releases 1.4.2, 1.5.1 and 1.6 that mend error injection at target 6 ("Lousada-VXU interface", Error injection): a fault taken at the working-file head by an operation that fails another check is now armed again, and checker 6 finds it on the next operation that retires with a register write or a store.
Earlier releases report such a fault done after the other checker's retry, with ERRORS_6 unchanged, so software that counted on that must expect one more retry and ERRORS_6 counting one.
The cells, fill, pins, outline and the whole supply mesh are those of the start, and REVISION reads 0x00010403, 0x01010502 and 0x02010601.
A core that carries the earlier views keeps its placement, connections and bumps, and must take every view but the LEF again, the scan description above all.

==================  ==================================================================================
view                each release against the one before
==================  ==================================================================================
LEF                 the same file, byte for byte (``make compare-abstract``)
GDS                 the same cells, fill and supply shapes; the patch's nets on M1 to M7
netlist             seven spares of the retirement unit rewired (eight in ``vxu_1g1``), REVISION's
                    changed bits on ties of the other kind, the took flag's scan input, output and
                    enable on a ``clk`` chain
SPEF SS, FF         new: the changed nets and their neighbours
Liberty SS, FF      new, from the new extraction
SDC func, shift     the same budgets, with the new layout's insertion
scan description    one ``clk`` chain one cell longer, with its inversion parity flipped (table below)
==================  ==================================================================================

=============  =====  ==========================  ==========================
configuration  chain  before                      after
=============  =====  ==========================  ==========================
``vxu``        5      715 cells, 715 inversions   716 cells, 716 inversions
``vxu_1g1``    4      715 cells, 715 inversions   716 cells, 716 inversions
``vxu_t4``     4      717 cells, 721 inversions   718 cells, 722 inversions
``vxu_c``      4      715 cells, 717 inversions   716 cells, 718 inversions
=============  =====  ==========================  ==========================

The took flag sits between two flip-flops of the retirement register's gated clock, and the new scan steps hold at FF by at least the ECO stage's margin of 10 ps on the flow's extraction (runs/release.rst gives each layout's figure).

Releases 1.4.2 and 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4.2 of both grades and 1.5.1 of ``vxu_t4`` are metal-only changes of releases 1.4.1 and 1.5: the same cells and fill in the same places, the same pins, outline and M9 supply straps, with a denser supply mesh on M6 to M8 and REVISION 0x00010402 and 0x01010501 ("Lousada-VXU specification", Supply mesh of releases 1.4.2 and 1.5.1).
In both grades CLEAR's flip-flop also joins scan chain 8, the ``apb_pclk`` chain, so the block is full scan again.
A core that carries the release 1.4.1 or 1.5 views keeps its placement of the block, its connections and its supply bumps, and must take every view but the LEF again, the scan description above all.

==================  ==================================================================================
view                release 1.4.2 against 1.4.1, and 1.5.1 against 1.5
==================  ==================================================================================
LEF                 the same file, byte for byte (``make compare-abstract``), since the abstract
                    bloats M8 into one obstruction and the M9 pins stay
GDS                 the same cells and fill; new M8 straps with their V7 and V8 arrays, M6 and M7
                    straps with their V5 and V6 joins over copy C, and the patch's nets on M1 to M7
netlist             REVISION's changed bits on ties of the other kind; in the grades CLEAR's scan
                    input, output and enable on chain 8
SPEF SS, FF         new: the changed nets, and the coupling of every net under the new straps
Liberty SS, FF      new, from the new extraction
SDC func, shift     the same budgets, with the new layout's insertion
scan description    chain 8 one cell longer in both grades, with its inversion parity flipped (table
                    below); ``vxu_t4``'s chains unchanged
==================  ==================================================================================

=============  =======================  =======================
chain 8        release 1.4.1            release 1.4.2
=============  =======================  =======================
``vxu``        61 cells, 61 inversions  62 cells, 62 inversions
``vxu_1g1``    61 cells, 61 inversions  62 cells, 62 inversions
=============  =======================  =======================

A chain with an odd number of inversions returns its pattern inverted, so a core that keeps release 1.4.1's chain table expects every bit of chain 8 inverted and one cycle early, and fails every pattern through it.
CLEAR sits between two flip-flops of its own clock leaf, and the new scan steps hold by at least 19.8 ps at FF on the flow's extraction, against the ECO stage's margin of 10 ps.

With the new mesh every layout holds the static drop within 2% per rail at every alignment of the bumps that its rankings take (10 um steps with the edge shifts, and 1 um steps within 5 um of the three worst), so a core may place its bumps at any alignment over the block.

The SRAM macro
~~~~~~~~~~~~~~

The ASAP7 kit has no layout of ``fakeregfile_64x64`` or of the derivative's ``fakeregfile_128x64``, only their LEFs and typical Liberty views.
The block's GDS therefore holds the cell ``fakeregfile_64x64`` empty, placed nine times (``u_regfile.u_copy_{a,b,c}.u_sram_{lo,par,hi}.u_macro``), and the macro's layout must be merged into that cell where the core's GDS is assembled.
Until then the GDS is not fit for DRC or LVS of the core.

Pins
----

Every signal pin sits on the die edge, on M4 on the west edge and on M5 on the north and south edges.
Positions are the pin centres in um from the die's lower left corner.
Release 1.2 keeps every pin and supply strap where release 1.1 put them, because the pin stage places each signal pin again from release 1.1's final DEF and stops if any pin ends up elsewhere.

===============  ======================================================  =====  =====  ==========================
interface        ports                                                   side   layer  position (um)
===============  ======================================================  =====  =====  ==========================
clock            ``clk``                                                 west   M4     y = 1.02
reset            ``rst_n``                                               west   M4     y = 1.98
issue            ``issue_*`` inputs, ``issue_restart``, ``issue_ready``  west   M4     y = 8.65 to 41.00
completion       ``complete_*``, ``retry_valid``                         west   M4     y = 49.07 to 49.64
test             ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``   west   M4     y = 49.74 to 62.60
APB              ``apb_*``, with ``apb_pclk`` and ``apb_presetn``        west   M4     y = 62.70 to 103.60
load             ``load_valid``, ``load_data``, ``load_parity``          south  M5     x = 53.82 to 107.10
store            ``store_valid``, ``store_data``, ``store_parity``       north  M5     x = 53.82 to 107.10
supply           ``VDD``                                                 top    M9     32 straps, x = 4.58 + 5 n
supply           ``VSS``                                                 top    M9     32 straps, x = 2.08 + 5 n
===============  ======================================================  =====  =====  ==========================

Every bit of ``load_data`` and ``load_parity`` has the same x as the same bit of ``store_data`` and ``store_parity``.
The supply straps are 1.5 um wide and run north to south from y = 1.07 to 106.93 um.
The block routes signals on M2 to M7, between M7 supply straps under the M9 straps, and its power mesh covers M8 and M9, so the core should route nothing across it.

Clocks
------

``clk`` must enter at the southwest corner, where its pin is, because the block's trunk starts there and runs to the middle of the registers.
Insertion delay is counted from the pin to every register and SRAM clock pin, on extracted wires, by the route stage's clock report of the 1.2 layout, which the ECO stage leaves unchanged.

============  ======  =====  ===================  =========
clock         corner  sinks  insertion            skew
============  ======  =====  ===================  =========
``clk``       SS      5,731  234.1 to 287.4 ps    53.2 ps
``clk``       FF      5,731  141.4 to 172.5 ps    31.1 ps
``apb_pclk``  SS      58     56.5 to 61.5 ps      5.0 ps
``apb_pclk``  FF      58     32.9 to 35.5 ps      2.6 ps
============  ======  =====  ===================  =========

The flow clocks the SRAM clock pins about 15 ps ahead of the registers' mean on purpose, and the issue and load registers about 20 ps ahead.
The earliest sink is therefore a load register, and the SRAM clock pins span 237.2 to 271.0 ps at SS against 234.1 to 287.4 ps for the registers.
The sign-off command reads 247.7 ps as the mean arrival of ``clk`` at SS and 48.5 ps of skew at the registers on its own extraction, against limits of 350 ps and 80 ps.
``apb_pclk`` runs at 100 MHz, asynchronous to ``clk``, and every crossing is synchronized inside the block.

Integration constraints
-----------------------

The integration SDC of each mode names only the block's ports and its clock ports ``clk`` and ``apb_pclk``, and reads no other file.
A core-level tool can time the block's Liberty model with it and the ASAP7 cell library that holds the driving cell ``BUFx4_ASAP7_75t_L``.
It carries the budgets of "Lousada-VXU specification, Timing budgets", the clock uncertainty (30 ps setup, 8 ps hold), the 5% derates on cells and nets, the driving cell and the 10 fF load.
The sources are in constraints/integration, and ``make views`` writes the insertion of the layout at hand into the copies in build/views.

============================================  ========  ===============  ==========
ports                                         clock     budget outside   direction
============================================  ========  ===============  ==========
``issue_*`` inputs, ``issue_restart``         clk       450 ps           in
``issue_ready``, ``complete_*``, ``retry_*``  clk       400 ps           out
``load_*``                                    clk       500 ps           in
``store_*``                                   clk       500 ps           out
``apb_*``                                     apb_pclk  4.0 ns           in and out
``scan_*`` in ``func``                        own       40% of period    in and out
every port in ``shift``                       own       4.0 ns           in and out
============================================  ========  ===============  ==========

The block's own constraints count every budget from the clock arrival at its registers, so the insertion delay is inside the budget.
The integration SDC is referenced to the clock edge at the block's clock port instead: each input delay is the budget plus the insertion, and each output delay the budget less the insertion.
For example, the issue inputs get an input delay of 450 + 259.7 = 709.7 ps at SS, the 450 ps of the budget counted from a core register that is clocked 259.7 ps after the edge reaches ``clk``.
The maximum delays take the late arrival at SS and the minimum delays the early arrival at FF, because the block closes setup at SS and hold at FF.

==========  =========================  ==================================
clock       corner                     insertion in the SDC (mean register)
==========  =========================  ==================================
``clk``     SS, maximum delays         259.7 ps
``clk``     FF, minimum delays         135.0 ps
apb_pclk    SS, maximum delays         47.6 ps
apb_pclk    FF, minimum delays         24.1 ps
==========  =========================  ==================================

The integrator must treat the insertion as follows:

* The core's clock spine should deliver ``clk`` to the block's pin early by the insertion, so that the block's registers and the core's registers see the same edge.
* In timing with propagated clocks, the model's clock pin is timed as it is, with no ``set_clock_latency`` on it, because its arcs already hold the insertion.
* The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tell the tree builder how deep the block is, and must never be added to a path.
* The model's delay arcs are nominal, so the core must derate the model like any cell. Its setup and hold arcs already hold the block's own variation.
* A tool that checks setup at FF or hold at SS with this file is off by the difference between the corners, about 100 ps for ``clk``.

Timing models against the block
-------------------------------

``make check-views`` times a wrapper that instantiates ``vxu`` once, with every port wired to a top port, through the Liberty model and the functional integration SDC, and compares the worst slack of each port group with the flat timing of the block's netlist, the views' SPEF and the block's own constraints, setup at SS and hold at FF, one corner in each session.
The tolerance is 5 ps on each group, below the 8 ps of hold uncertainty.
It covers the driver on the flat block's clock port, which the model cannot hold and which gives the flat block about 2 ps more clock spread on the inputs, and the interpolation in the model's tables (0.02 ps on the APB path below).
``make check-views-selftest`` passes only if four damaged views (an issue budget of 350 ps, maximum delays from the FF insertion, derates left out, the FF model named as the SS model) are each refused for the group that they damage.
``make signoff`` runs both after the sign-off command, and fails if either fails.

==================  =====  ===========  ==========  ==========
port group          check  model (ps)   flat (ps)   difference
==================  =====  ===========  ==========  ==========
issue inputs        setup  233.29       230.93      +2.36
issue_ready         setup  241.20       241.72      -0.52
completion, retry   setup  346.01       346.72      -0.71
load inputs         setup  154.69       152.20      +2.49
store outputs       setup  178.85       179.70      -0.85
APB inputs          setup  5292.23      5290.75     +1.48
APB outputs         setup  5752.46      5752.58     -0.12
scan inputs         setup  357.30       354.89      +2.41
scan outputs        setup  321.94       322.75      -0.81
issue inputs        hold   15.48        14.96       +0.52
issue_ready         hold   74.86        74.45       +0.41
completion, retry   hold   56.53        56.23       +0.30
load inputs         hold   16.11        15.61       +0.50
store outputs       hold   53.46        53.17       +0.29
APB inputs          hold   11.83        10.91       +0.92
APB outputs         hold   50.70        50.74       -0.04
scan inputs         hold   17.13        16.20       +0.93
scan outputs        hold   44.35        44.02       +0.33
==================  =====  ===========  ==========  ==========

Every group agrees within 2.5 ps on the 1.2 layout (signoff-8).
Models written before views-2 counted tied inputs as switching together and read the APB inputs 8.4 ps worse than flat timing at SS, on ``apb_paddr[9]`` into ``u_apb.read_data_q[2]``, because of one such gate on that path.
The input groups read about 2 ps better through the model than flat, which is the clock port's driver named above.
The shift mode is only read and counted, and the asynchronous resets are not compared.

The views' SPEF comes from the layout tool's extraction, which reads the block's setup slack at SS worse than the sign-off command's extraction does.
``make compare-spef`` times the flat block on each SPEF with the same netlist, SDC and corner, and lists the ten worst paths of each.

=============  ====================  ==================  =============================
check          sign-off's SPEF       views' SPEF         difference, ten worst paths
=============  ====================  ==================  =============================
setup at SS    +102.8 ps             +77.2 ps            -14.8 to -25.6 ps, -18.8 mean
hold at FF     +7.9 ps               +10.1 ps            +0.5 to +3.7 ps, +1.5 mean
=============  ====================  ==================  =============================

The hand-off SPEF is therefore about 20 ps pessimistic at SS on the block's worst paths, and up to 3.7 ps optimistic for hold at FF (signoff-8's layout, ``make compare-spef``).
No port path is among the ten worst for setup, and the port paths were not compared this way.

Resets
------

Each domain has its own active-low reset, asynchronous at the pin and synchronized inside by two flip-flops of that domain.
Both clocks must run during either reset.
The full statement is in "Lousada-VXU interface, Resets".

===============  ============  ================================================  ================================================
reset            domain        in reset                                          after release
===============  ============  ================================================  ================================================
``rst_n``        ``clk``       takes effect two or three edges after the pin;    ``issue_ready`` rises in the cycle after the
                               no transfer, completion, retry or store, load     release edge; the issue unit must already have
                               data ignored, working file, pipes and counters    withdrawn its old stream, because no
                               cleared; register file kept; APB reads of         ``issue_restart`` follows a reset
                               ``clk`` registers refused with ``apb_pslverr``
``apb_presetn``  ``apb_pclk``  ``apb_pready`` and ``apb_pslverr`` low, no        APB registers at their reset values (every
                               transfer completes                                checker enabled, injection disarmed); the
                                                                                 ``clk`` side takes them two or three edges later
===============  ============  ================================================  ================================================

A retirement at the edge where the synchronized ``clk`` reset is asserted still completes, and nothing retires after it.
An operation not completed by then is lost and must be reissued by the core.

Power and IR drop
-----------------

The supplies are VDD and VSS, 0.70 V at the typical corner of the IR analysis, and the supply pins are the M9 straps of the pin table.
The block draws 48.2 mW in the workload run, 36.8 mW of it in the nine macros.
A copy's read port is now clocked only for operands that the working-file lookup does not find, and the workload's operands never hit, which leaves its macro power as in release 1.1.
The grid is judged with bumps at a 40 um pitch for each rail, on 16 um pads, with the current entering every M9 strap under a pad.
In that alignment the VDD bumps lie at x, y = 20 + 40 n um from the die's lower left corner and the VSS bumps at 40 + 40 n um, so the two rails alternate diagonally, and a bump whose pad centre lies outside the die is not counted.

The block meets the limit wherever the core's bump grid falls on it, so the core need not align its bumps to the block.
``make ir-rank`` moves both bump grids together in 10 um steps over one pitch in x and in y and solves each rail at each of the 16 alignments, with the sign-off check's solver and the power of the sign-off run.
``make ir-alignments`` then runs the sign-off command's power and IR checks at the worst alignments of that ranking. Both are part of ``make signoff``, and in the closing run signoff-10, whose layout is that of signoff-8, the sign-off command read the same figures as the ranking at every moved alignment.

===============  ======  =======  =======  ===================================  ======================
move (x, y)      rail    sources  drop     worst point                          run
===============  ======  =======  =======  ===================================  ======================
0, 0 (as above)  VDD     36       0.88%    ``u_copy_c.u_sram_par``              signoff-8
0, 0 (as above)  VSS     28       1.22%    ``u_copy_a.u_sram_lo``               signoff-8
10, 30 um        VDD     36       0.84%    ``u_copy_a.u_sram_lo``               signoff-10
10, 30 um        VSS     32       1.51%    ``u_copy_c.u_sram_par``              signoff-10
10, 0 um         VDD     36       0.82%    ``u_copy_a.u_sram_par``              signoff-10
10, 0 um         VSS     32       1.46%    ``u_copy_c.u_sram_lo``               signoff-10
30, 20 um        VDD     24       1.39%    ``u_copy_c.u_sram_lo``               signoff-10
30, 20 um        VSS     48       0.95%    ``u_copy_a.u_sram_par``              signoff-10
===============  ======  =======  =======  ===================================  ======================

Every other alignment of the ranking reads from 0.88% to 1.32%.
The worst alignments leave the last column of a rail's bumps about 30 um west of the east edge, where copy C's macros stand, so the M8 straps carry that rail's current sideways to them.
M8 and M9 are therefore both 1.5 um straps every 5 um per rail, and M7 straps under the M9 straps join M8 to the M6 straps.
The IR budget is split between the levels, because their drops add: the block's 2% is its own share, from its M9 straps to its cells and macros.

Scan
----

Shift runs at 100 MHz on both clocks, with ``scan_mode`` high throughout test and ``scan_en`` high during shift.
The lengths and inversions are those of the chains of the closing layout (``build/eco/scan_chains.txt``, which the flow writes with each build and which goes with the netlist).
An inversion count above the length means inverting buffers on the chain.

=====  ============  ==============  ===============  ======  ==========
chain  clock         in              out              length  inversions
=====  ============  ==============  ===============  ======  ==========
0      ``clk``       ``scan_in[0]``  ``scan_out[0]``  715     715
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  715     717
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  715     715
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  715     715
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  715     715
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  715     715
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  715     715
7      ``clk``       ``scan_in[7]``  ``scan_out[7]``  708     708
8      ``apb_pclk``  ``scan_in[8]``  ``scan_out[8]``  58      58
=====  ============  ==============  ===============  ======  ==========

The nine chains hold 5,771 scan flip-flops, and each shifts exactly in the project's own scan simulation.
Within each chain the registers of one clock gate follow each other, so that a shift rarely crosses between two gates' branches.
In functional use ``scan_en`` and ``scan_mode`` must be held low.

APB registers
-------------

The register map, its reset values and the access rules are fixed in "Lousada-VXU interface, APB registers", and the counters and the snapshot in "Lousada-VXU interface, Counters".

Obligations of the neighbouring units
-------------------------------------

The block does not check these rules.
A broken issue rule gives undefined results, while a LOAD whose data cycle lacks ``load_valid`` is only retried.
The full statements are in "Lousada-VXU interface, Issue" and "Lousada-VXU interface, Retry".

* The issue unit issues an operation that reads a register no earlier than 6 cycles after an older permute-pipe operation that writes it, and 7 cycles after an older add-pipe operation.
* The core writes every register (for example with LOAD) before an operation reads it, because the register file is unknown after power-up. A reset of the block leaves the register file as it was.
* The block orders nothing in memory. The core holds or forwards a LOAD that may alias an older STORE until that STORE has completed, because store data leaves only at retirement.
* After ``retry_valid`` the issue unit withdraws what it presents, rewinds to the oldest operation not completed, and pulses ``issue_restart`` before it reissues.
* The load-store unit presents ``load_valid`` with the data and parity in the second cycle after the LOAD was issued, and always accepts store data. Neither port has back-pressure.

Estimates
---------

The kit gives ``fakeregfile_64x64`` a LEF and a typical Liberty view only, with no layout and no SS or FF view.
Sign-off times the macro at every corner from that view with a 10% derate.
These figures rest on it and are therefore estimates:

* the setup and hold slack of every path that starts or ends at an SRAM, such as the SRAM read paths into the operand registers,
* the insertion delay and skew at the 18 SRAM clock pins, and so the block's clock skew,
* the power of the macros and therefore the IR drop at both alignments,
* DRC and LVS inside the macro outlines, which the GDS leaves empty.

The port budgets, the scan figures and the pin positions do not depend on the macro's model, because every port is registered at the block's edge.
