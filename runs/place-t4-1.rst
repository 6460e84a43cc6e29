place-t4-1: first placement of the four-thread derivative against the block's
==============================================================================

We synthesized ``vxu_t4`` (RTL of a0959a5, 32,195 cells after synthesis, 11 um2 more logic than the block) and placed it with ``make VARIANT=t4 place`` at 8 threads, with the block's flow and settings and the taller columns.
The block's figures are those of the 1.0 GHz grade's placement from the same flow (``make place``).
The derivative's synthesis took its power weights from a workload run of a bench that was still being written (its steady-window check failed, the activity itself was complete), so the netlist differs slightly from the final one; the floorplan and congestion judgements below were repeated on the final netlist (last column).

=============================================  ================  ================  ================
figure                                         ``vxu``           ``vxu_t4`` first  ``vxu_t4`` final
=============================================  ================  ================  ================
column height (um)                             84.16             100.99            100.99
space above and below each column (um)         10.84             2.42              2.42
setup WNS, ideal clocks (ps)                   +88.4             +94.8             see layout-t4-1
placed cells                                   37,231            37,333            see layout-t4-1
rows outside the channels                      42.5%             48.0%             48.1%
rows west of channel A (the crossbar)          49.3%             52.9%             52.9%
global-route overflow, whole core (gcells)     17 (18 tracks)    28 (28)           5 (5)
overflow west of channel A (gcells)            14 (15 tracks)    6 (1)             4 (4)
overflow over column A's south end (gcells)    0                 19                0
routing demand, all layers                     26.73%            26.37%            26.98%
=============================================  ================  ================  ================

The crossbar's rows are less congested than the block's in both runs of the derivative, so the columns stand, as the plan asks.
They carry 3.6 points more cells, since the derivative has almost no rows left above and below its columns and channels, and the block's cells from those strips move west.
The specification's first derivation had assumed that those cells would go into the channels and the columns' edges, and the floorplan check now reports the crossbar's rows on their own (review D11).

In the first run 19 of the 28 overflowing gcells lay over the south end of column A, at y = 8 um, one track over capacity each.
Those are the load pins over column A, whose nets run west over the macro on M6 because the column now reaches 3.5 um from the core's edge.
The final run moved columns A and B by 0.048 and 0.032 um (layout-t4-1), which changed the placement enough that this overflow went, and no router violation was left there.

Not judged here: timing after the tree, and routing, which layout-t4-1 covers.
