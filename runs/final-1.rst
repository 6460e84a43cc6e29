final-1: GDS, hand-off views and the layout sign-off
=====================================================

``make layout`` on commit 885a862 with the uncommitted flow of this record, from route-1.
It writes the final database, DEF and netlist, merges the GDS, writes the hand-off views and the
supply sources for the IR analysis, and the layout checks of sign-off then ran on the result.

GDS
---

KLayout reads ``build/final/vxu.def`` with the technology LEF, the LVT and SLVT cell LEFs and the SRAM's
LEF named by absolute path, then replaces every cell outline with the kit's layout of that cell.
The merge reports::

  final_gds: 436 pin shapes copied to their metal layers
  final_gds: fakeregfile_64x64 has no layout, allowed
  final_gds: wrote build/final/vxu.gds, 154 cells, 0 faults

The kit has no layout for ``fakeregfile_64x64``, so the nine SRAMs are empty cells in the GDS, and only
that name may stay empty.
The top's pins are written on the pin datatype alone, so the merge copies them onto the drawn metal.
The GDS holds 17 via cells, and the routed metal and vias of the top are present on every layer from
M1 to M9, so the vias survived the stream.

Hand-off views
--------------

Each corner's views come from a session that loads that corner alone, and the timing models are made
from a copy of the constraints without ``set_driving_cell``.

==========================  ===============================================================
file (``build/views/``)     contents
==========================  ===============================================================
``vxu.lef``                 abstract, 160.92 x 108.00 um, 436 pins, supply pins on M9
``vxu_ss.lib``              timing model at SS, functional mode
``vxu_ff.lib``              timing model at FF, functional mode
``vxu_ss.spef``             parasitics of the routed block, extracted in the SS session
``vxu_ff.spef``             parasitics of the routed block, extracted in the FF session
``vxu.v``                   final netlist, without taps, fillers and decaps
``vxu_func.sdc``            constraints of the functional mode as the timer holds them
``vxu_shift.sdc``           constraints of the shift mode as the timer holds them
==========================  ===============================================================

The two SPEF files come from the same rules file (ASAP7 has one set), so they differ only in rounding.
In the model sessions the block's own worst slacks were +95.8 ps setup and +13.7 ps hold at SS, and
+306.0 ps setup and +2.7 ps hold at FF.
The timer warns that the models leave out path exceptions with ``-through`` or ``-to``.
The SDC files keep the port budgets as the timer applied them, counted from a register's clock pin
(``-reference_pin``), which is right for the block but not for a top that reads the block as a cell.

Supply sources
--------------

``flow/bumps.py`` reads the M9 straps of the final DEF and writes ``signoff/vxu.power.toml``.
Each rail has bumps on a 40 um grid, and the VSS grid is offset by 20 um in both directions, so the
rails alternate diagonally and each bump's nearest neighbours (28 um away) are of the other rail.
The first VDD bump is at (20, 20) um from the die's corner and the first VSS bump at (40, 40) um.
Where the core's bump map really falls on the block is not known yet; this grid is an assumption.
Each 16 um pad covers one or two M9 straps of its rail, and each strap under a pad gets one source.
That gave 24 VDD sources under 12 pads and 14 VSS sources under 8 pads.
The script stops with an error on a DEF without special nets, or without an M9 strap of a rail under
any pad (seen on the floorplan DEF and on a copy of the grid DEF with M9 renamed).

Layout sign-off
---------------

``signoff run signoff/vxu.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna``
ran twice on this layout.
The first run passed every check, but its timer could not place 1,000 nodes of the clk trunk's
parasitics (``STA-1652``, for example ``pin clk_trunk_4:413 not found``), because each trunk net had
the name of the buffer that drives it, and SPEF reads ``name:N`` as a pin of an instance of that name.
``flow/cts.tcl`` now gives the trunk nets their own names, and the second run is on that layout, which
is otherwise the same: every stage's figures came out equal.

The second run reads::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 24 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  macros       7 of 7 items passed, 148 s
  PASS  routing      6 of 6 items passed, 428 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  electrical   13 of 13 items passed, 458 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 459 s
          note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  clocks       16 of 16 items passed, 1047 s
  SIGNOFF PARTIAL vxu (not signed off): 7 passed; not applicable: antenna; ...

PARTIAL is the best verdict that a run limited by ``--only`` can give.
Its figures, with those of the first run for comparison:

====================================  ==========  ==========
figure                                run 1       run 2
====================================  ==========  ==========
setup slack, func, SS (ps)            +106.6      +106.4
setup slack, func, FF (ps)            +318.1      +321.4
setup slack, shift, SS (ps)           +5,342.8    +5,342.8
hold slack, func, SS (ps)             +16.2       +16.2
hold slack, func and shift, FF (ps)   +4.3        +4.3
mean clk arrival, SS (ps)             238.4       261.6
mean clk arrival, FF (ps)             142.6       159.7
clock skew (ps)                       36.0        30.3
skew at port registers (ps)           22.0        18.8
clock slew at typical (ps)            28.6        28.6
utilization                           46.8%       46.8%
====================================  ==========  ==========

The missing trunk parasitics made the first run's clock 23 ps early at SS, and the flow's own clock report,
which reads the trunk, gave 271.5 to 304.6 ps there.
The worst setup path at SS is the one of route-1, from ``u_adder.a3_nibble_carry[29]`` to
``u_adder.residue.result_predicted15[2]``.
The worst hold path at FF runs from ``scan_in[8]`` to ``u_apb.read_data_q[22]``, and the next ones join
the APB counters (``u_apb.gen_counter[2].snapshot_q[4]`` to ``u_apb.gen_counter[6].count_q[5]``),
so the apb_pclk domain holds the smallest margins.
Paths through the SRAMs are estimates, since the macro has a typical view only, derated by 10% either way.

Other checks
------------

==================================  ===============================================================
check                               verdict
==================================  ===============================================================
equivalence, final netlist          EQUIVALENT, exit 0, against the RTL of 885a862, ``scan_en`` held
                                    at 0; run by hand with the job of ``make equivalence``
equivalence, placed netlist         EQUIVALENT, exit 0 (``make equivalence``)
floorplan check                     0 failed, with the new stack pitch (``make check-floorplan``)
early sign-off                      not run on this placement
==================================  ===============================================================

Open
----

* Hold at FF is met by 4.3 ps, under the flow's margin of 5 ps.
* DRC, LVS, power, IR drop and the constraint checks were not run on this layout. The IR check will read
  ``signoff/vxu.power.toml``.
* The SRAMs are empty in the GDS, so DRC and LVS cannot see them.
* The views were not read back by a top, and the Liberty models were not compared with flat timing.
* The scan chains were not simulated on the final netlist.
