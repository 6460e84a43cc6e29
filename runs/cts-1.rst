cts-1: clock trees and repair at both corners
=============================================

``make cts`` on commit 885a862 with the uncommitted flow of this record, at 8 threads.
It starts from the placement of the same flow, which differs from place-8 in the macro stack pitch
(see route-1) and in the M8 and M9 wire values, so its placed slack is +82.5 ps against +89.2.
Timing here is on placement parasitics, with the slow and fast corners loaded together, propagated
clocks and the constraints read again after the tree.

Clock structure
---------------

The clk trunk is four ``BUFx16f`` buffers on the line from the clk pin at (0.0, 1.0) um to the middle
of the 5,713 clk registers at (53.1, 53.6) um, routed on M6 and M7.
The last trunk buffer drives every clock gate and every ungated register, so the tree builder works
below it and balances the 42 clk gates against the ungated registers.
The tree itself is 387 LVT buffers, sized to M5 wire values::

  [INFO CTS-0901]  Latency 264.1 - 281.0 ps, skew 16.9 ps, largest slew at a register 39.1 ps, wire 20366 um
  [INFO CTS-0901]  Latency 54.8 - 58.3 ps, skew 3.5 ps, largest slew at a register 18.8 ps, wire 73 um

The second line is ``apb_pclk``, whose 58 sinks got a tree of four buffers.

The SRAM clock pins are taken off clk before the tree and joined to it afterwards.
Each macro gets a driver beside the nearest ungated leaf and a leaf buffer beside its clock pins, and the
driver moves up or down the chain of tree nets above that leaf until the macro's arrival is within
15 ps of the registers' mean.
The first two attempts were trials on the placement of that time, with the rest of the stage unchanged:

=============================================  ===================  ===================
SRAM clock hook-up                             SRAM arrival (ps)    clk skew, all (ps)
=============================================  ===================  ===================
one leaf buffer beside the macro               305 to 391           108
two buffers, fed one level above the leaf      251 to 356           105
two buffers, moved along the tree (this flow)  275 to 303           35
=============================================  ===================  ===================

With the buffer beside the macro, the long wire to column C loaded the feed net and its slew reached
276 ps at ``rclk``, whose pin alone is 25 fF.
With the buffer at the leaf, column A came early and column C late, because one fixed level cannot
make up 20 to 80 um of wire.
A first full run also chose a data buffer as the nearest leaf, since the search took any buffer that
drives a register. The search now takes only buffers that drive a register's CLK pin behind the clk port.

Insertion and skew
------------------

``flow/clock_report.tcl`` reads the database once for each corner and takes the late rising arrival at
every register clock pin and every SRAM ``rclk`` and ``wclk`` pin.
Registers behind a clock gate count as gated, whatever buffers follow the gate.

=======  ===========  ======  ================  ==========
corner   sinks        count   insertion (ps)    skew (ps)
=======  ===========  ======  ================  ==========
slow     all of clk   5,731   275.0 to 310.0    35.0
slow     ungated      2,172   277.3 to 306.0    28.8
slow     gated        3,541   277.5 to 310.0    32.5
slow     SRAM pins    18      275.0 to 303.2    28.2
fast     all of clk   5,731   165.3 to 193.8    28.5
slow     apb_pclk     58      58.3 to 61.9      3.7
fast     apb_pclk     58      34.1 to 36.5      2.3
=======  ===========  ======  ================  ==========

Both corners are within the targets of 350 ps of insertion and 80 ps of skew.
The report takes no CRPR or derate spread into account. The tree builder itself warns that by the timer,
over all ways and edges with derates, the clk registers lie 62.8 ps apart.

Repair
------

Setup was repaired first and hold second, with a hold margin of 5 ps, both over the two corners.
Hold repair added 2,617 buffers, nearly all on the SRAM inputs, whose view asks for about 50 ps of
hold at every corner.

========================  ==========  ==========
figure                    place       cts-1
========================  ==========  ==========
setup WNS (ps)            +82.5       +59.2
hold WNS (ps)             +2.8        +5.4
cells                     34,620      37,663
cell area (um2)           5,294.7     5,626.6
SLVT                      2.3%        0.4%
========================  ==========  ==========

The placement's hold figure is with ideal clocks at the slow corner only.
``scan_en`` reaches all 5,815 scan enables (5,771 flip-flops and 44 clock gates) through a buffer tree
of 15 levels whose widest stage drives 64 pins. The scan chains were traced again into ``build/cts/scan_chains.txt``.

Open
----

* The SRAM evening loop stops after four rounds. In this run the parity macro of copy C ended its last
  round 34 ps early before the final placement moved it back within the window. A loop that can
  oscillate should be bounded by its result, not by a count.
* The skew figures are from placement estimates; route-1 repeats them on extracted wires.
* The scan chains were not simulated after the tree.
