Height of the shorter-outline derivative: place-c-1 to place-c-25, groute-c-1 to groute-c-4, layout-c-1 and -2, ir-c-1 and -2
===============================================================================================================================

We synthesized ``vxu_c`` once (31,970 cells, 5,780 registers, the same netlist with the bench's own workload run as with the block's, compared byte for byte) and placed it with ``make VARIANT=c place`` or, at a trial height, ``make VARIANT=c ROWS=N place``, at four threads except where the table says 6 or 8.
Every overflow figure is the placement stage's own global-route estimate (``global_route -allow_congestion`` with the platform's 0.25 adjustment, as for the block), counted by flow/congestion_regions.py: gcells, not layers, over the whole core, in the crossbar's rows west of channel A, at the column ends (a column, its halo and channel, within 10.8 um of its end) and elsewhere.
The plan's bar is the block's 17 gcells over the core and 14 in the crossbar's rows, measured so at the time of place-t4-1.
The block placed today by release 1.5's flow (a clean worktree of 82e7ff6, ``make place``) gives 40 and 30, and the current flow gives it byte for byte the same DEF, so the changes for ``vxu_c`` leave the block as it was and the plan's lower figures stay the bar.
The pictures (flow/congestion_picture.py) draw each overflowing gcell from yellow (one track) to red (four or more) over the rows (black) and macros (grey).

Placements
----------

==========  =======  ======================================================================================  ======  =======  ========  ======  =========
run         rows     settings (each keeps the one above unless it says so)                                   WNS ps  overall  crossbar  column  elsewhere
                                                                                                                                        ends
==========  =======  ======================================================================================  ======  =======  ========  ======  =========
place-c-1   332      the block's: channels 15%, target density 0.60 (8 threads)                              +125.1  2,359    1         774     1,584
place-c-2   332      channels A, B, C at 40%, 10%, 10% (8 threads)                                           +80.5   1,871    23        645     1,203
place-c-3   332      channels B and C at 5%, target density 0.66 (8 threads)                                 +133.9  20       18        0       2
place-c-4   332      channel A at 55%, channels B and C 15.12 um wide (8 threads)                            +124.8  31       26        4       1
place-c-5   332      target density back to 0.60 (8 threads)                                                 +54.4   61       12        25      24
place-c-6   332      target density 0.66, -routability_driven (8 threads)                                    +124.8  31       26        4       1
place-c-7   332      routability target 0.9 (8 threads)                                                      +115.9  26       11        2       13
place-c-8   340      as place-c-7 (6 threads)                                                                +114.3  28       0         13      15
place-c-9   332      channels B and C 16.2 um again (6 threads)                                              +127.6  55       12        18      25
place-c-10  352      as place-c-9 (6 threads)                                                                +147.7  18       0         9       9
place-c-11  332      channel A at 40% (6 threads)                                                            +89.9   35       1         20      14
place-c-12  332      column A mirrored (MX) (6 threads)                                                      +136.7  83       4         49      30
place-c-13  342      as place-c-12 (6 threads)                                                               +137.3  54       13        32      9
place-c-14  342      as place-c-3: no mirror, no routability target (6 threads)                              +141.7  47       32        6       9
place-c-15  352      as place-c-14 (6 threads)                                                               +102.0  28       25        1       2
place-c-16  332      strips beyond the columns at 10%, channel A at 55%, routability target 0.9 (6 threads)  +167.3  18       7         3       8
place-c-17  352      as place-c-16 (6 threads)                                                               +95.8   15       5         2       8
place-c-18  333-351  as place-c-16, once at each height; 334 and 335 placed again                            below   below    below     below   below
place-c-19  333      as place-c-16                                                                           +115.7  16       2         4       10
place-c-20  332      denser M6 and M7 straps over column C (see ir-c-2), seed 1, the chosen placement        +127.6  8        3         3       2
place-c-21  332      as place-c-20, seed 2                                                                   +100.1  8        0         5       3
place-c-22  332      as place-c-20, seed 3                                                                   +108.5  1        0         0       1
place-c-23  333      as place-c-20, seed 1                                                                   +133.0  25       5         12      8
place-c-24  333      as place-c-20, seed 2                                                                   +72.9   14       4         3       7
place-c-25  333      as place-c-20, seed 3                                                                   +128.1  8        2         4       2
==========  =======  ======================================================================================  ======  =======  ========  ======  =========

place-c-18's heights, each once with place-c-16's settings (333 to 335 first ran while the checkout's flow files were briefly switched; 333 is place-c-19, and 334 and 335 were placed again), as WNS at placement, then gcells overall (crossbar, column ends, elsewhere):
334: +141.9, 17 (7, 3, 7); 335: +123.6, 4 (0, 0, 4); 336: +82.8, 5 (0, 3, 2); 337: +72.0, 9 (2, 0, 7); 338: +128.5, 1 (0, 0, 1); 339: +137.0, 5 (1, 2, 2); 340: +133.9, 14 (12, 1, 1); 341: +101.0, 3 (2, 0, 1); 342: +88.7, 12 (4, 3, 5); 343: +97.7, 4 (0, 1, 3); 344: +72.1, 4 (0, 0, 4); 345: +156.5, 5 (1, 0, 4); 346: +97.0, 28 (19, 4, 5); 347: +137.7, 5 (1, 3, 1); 348: +127.2, 11 (6, 0, 5); 349: +145.9, 9 (3, 1, 5); 350: +96.8, 7 (1, 1, 5); 351: +130.0, 5 (2, 3, 0).
The figures scatter by tens of gcells from one row to the next, so a height is judged on its own run and not on its neighbours'.

What each run showed, and why the next one changed what it did:

* place-c-1: 2,359 gcells over column A alone, horizontal, at every height of the column (picture).
  Over a column only M6 runs east and west, at 6 tracks a gcell after the adjustment, and 1,150 nets crossed column A against the block's 703.
  The crossbar's rows had filled to the target density, and the placer had spread retirement, working-file and operand cells into channels B and C (199 and 212 um2 against the block's 151 and 41).
  In the block the strips above and below the columns, 10.84 um tall, carry about as many crossings as the M6 tracks over a column; at 332 rows they are 2.74 um.
* place-c-2: channel A, which the crossbar reaches without crossing a column, at 40%, and B and C at 10%: 936 crossing nets, still 1,871 gcells, because cells still spread east at the target density (retirement 302 and working file 654 crossing endpoints, against 13 and 302 in the block).
* place-c-3: target density 0.66 and channels B and C at 5%: 607 crossing nets, column A clear, 18 gcells in the crossbar's rows (scattered single tracks, where the block's are).
* place-c-4: channel A at 55% and channels B and C narrowed to 15.12 um, so that the crossbar's rows widen by 2.16 um: the crossbar's rows rose to 26 gcells.
* place-c-5: the target density of 0.60 again spread cells to column A's south end (25) and the crossbar's timing fell to +54.4 ps, so 0.66 stays.
* place-c-6: ``-routability_driven`` gave the same placement as place-c-4; the placer already weighs its route estimate.
* place-c-7: the routability target of 0.9 inflates cells where the estimate is over 90%: the crossbar's rows fell to 11, and 13 gcells appeared on column A's west face.
* place-c-8: the same at 340 rows, 28, all at column A.
* place-c-9: with the channels at 16.2 um column A's west face lies on a gcell boundary, as in the block; 55 gcells, most on that face and the south end, so the alignment was not the cause.
* place-c-11: channel A back at 40%: 35, nearly all at column A.
* place-c-12 and place-c-13: each macro has its read data in its lowest 6 um and its write data 8 to 13 um up, so the read data of copies B and C cross column A in the bands where copy A's own pins are reached; mirroring column A put its tied write-mask pins there instead.
  The overflow grew (83 and 54), at column A's south end, and mirroring was taken back.
* place-c-14 and place-c-15: place-c-3's settings at 342 and 352 rows gave 47 and 28, mostly in the crossbar's rows, so height alone does not clear the crossbar without the routability target.
* place-c-16: the picture of place-c-9 and place-c-11 shows column A's south end overflowing where the load pins' nets and the crossings that detour round the column share the strip under it, and the strips held cells.
  A 10% partial blockage over the strips beyond the columns, from channel A eastward, during global placement, with channel A at 55% and the routability target: 18 gcells, 7 in the crossbar's rows, 3 at column A's south end, 8 on its west face, one over the block's 17.
* place-c-17: the same at 352 rows, 15.
* place-c-17 to place-c-19: with place-c-16's settings every height from 333 to 352 meets the bar but 346 (28 gcells, 19 in the crossbar's rows); 333 rows give 16 (2 in the crossbar's rows), which made 333 rows the first choice (groute-c-2, groute-c-3, layout-c-1, ir-c-1 below).
* place-c-20 to place-c-25: a review showed that the bump ranking missed the worst alignments and that single placements scatter too far to decide between neighbouring heights. The straps that the drop called for over column C (ir-c-2) changed the placer's route estimate and so every placement, and each height is now judged on the placer's seeds 1 to 3 and meets (a) only if all three do. 332 rows overflow in 8, 8 and 1 gcells, at most 3 in the crossbar's rows, and 333 rows in 25, 14 and 8, so 332 rows meet (a) and are chosen, with the default seed 1 (place-c-20).

Eleven placements at 332 rows with the block's mesh (place-c-1 to place-c-7, place-c-9, place-c-11, place-c-12, place-c-16), each with a change drawn from the previous congestion map, came no lower than 18 gcells; with the straps over column C all three seeds meet the bar.

.. image:: images/place-c-1.png
   :width: 400
   :alt: place-c-1, overflow over the whole of column A

.. image:: images/place-c-16.png
   :width: 400
   :alt: place-c-16, scattered single-track overflow

.. image:: images/place-c-19.png
   :width: 400
   :alt: place-c-19 at 333 rows, 16 gcells

.. image:: images/place-c-20.png
   :width: 400
   :alt: place-c-20 at 332 rows, the chosen placement, 8 gcells

Pictures of place-c-2 to place-c-5, place-c-7, place-c-9, place-c-10, place-c-12, place-c-17, place-c-21 to place-c-25, of each height of place-c-18 (place-c-18-ROWS.png) and of the block's placement on release 1.5's flow (place-vxu-1.5) are in runs/images; those of place-c-6, place-c-8, place-c-11, place-c-13 to place-c-15 were not kept, as their layouts were overwritten before the pictures were drawn.

Clock tree and global routing
-----------------------------

``make VARIANT=c global-route`` builds the clock tree and stops after global routing with its repair, where the full route stage would go on to detailed routing; the slack is that stage's, at SS with scan flip-flops, clock gates, OCV derates and uncertainty, on the global routes' parasitics.

==========  ====================================  ===========  ===============  ===========  ===============
run         placement, repair                     after tree   global routes    hold         tree at SS
==========  ====================================  ===========  ===============  ===========  ===============
groute-c-1  place-c-7 (332 rows), repair to 0     +70.7 ps     +94.8 ps         +5.4 ps      225.0 to 280.1 ps,
                                                                                             55.1 ps skew
groute-c-2  place-c-19 (333 rows), repair to 0    +67.1 ps     +35.4 ps         +5.2 ps      224.0 to 269.2 ps,
                                                                                             45.2 ps skew
groute-c-3  place-c-19, repair aims at +50 ps     +128.0 ps    +73.3 ps         +5.3 ps      224.0 to 269.2 ps,
                                                                                             45.2 ps skew
groute-c-4  place-c-20 (332 rows), repair aims    +57.6 ps     +105.8 ps        +5.2 ps      231.4 to 271.8 ps,
            at +50 ps                                                                        40.3 ps skew
==========  ====================================  ===========  ===============  ===========  ===============

In groute-c-2 the worst path ran from operand register A through the adder's first full adders into the retirement register, 20 cells with two rebuffered nets, and the repair on global routes did nothing, because the flow repaired setup only to zero.
The configuration's goal is +50 ps, so the repair after the tree and on global routes now aims at +50 ps for ``vxu_c`` (groute-c-3), at 4,870 um2 of cells and 1.3% SLVT.
333 rows meet condition (b), and so do the chosen 332 rows (groute-c-4), whose worst path on global routes runs inside the adder, from an A3 nibble carry to the mod-15 prediction.

Trial layouts and IR drop
-------------------------

The sign-off command's power check extracts routed wires, and on the placed layout it stops ("extraction found no routed net"), so condition (c) was judged on trial layouts: a placement taken through the tree, routing, the ECO stage and the GDS (``make VARIANT=c final``), then ``make VARIANT=c ir-trial``, which runs the sign-off command's power and IR checks at the signed-off alignment, ranks the alignments with that power and runs the checks again at the worst.

* layout-c-1 (place-c-19, 333 rows): routed with 0 router violations and 0 antenna faults, +84.7 ps setup and +2.2 ps hold on the route stage's extraction, +10.1 ps hold after the ECO stage (207 cells), 372 hold cells by the project's count (at most 1,054), the tree 224.0 to 266.5 ps with 42.5 ps of skew at SS after routing.
* ir-c-1 (layout-c-1): 48.47 mW in the workload. Static drop at the signed-off alignment VDD 1.09%, VSS 1.35%; the 10 um ranking's two worst gave VSS 1.65% (bumps moved 10 um in x) and VDD 1.58% (30 um in x, 20 um in y) in the sign-off command's checks.
  A review then moved the bumps 1 um in x, where the east column of VSS bumps has just left the die, and copy C's lowest macro dropped 2.11% (ranking solver, same power); the block's release layout gives 1.91% there and ``vxu_t4``'s 1.76%.
  Copy C is then fed from bumps 35 um west of it, and 3 of its 14.8 mV lay between the rows beside it and its own pins.
  On layout-c-1's power, denser straps over column C's macros gave 2.06% with M6 pairs every 2.5 um, 2.00% every 1.5 um, 2.03% with copies B and C both, 2.01% with M5 straps twice as wide, and 1.94% with M6 pairs every 1.5 um and M7 pairs every 1.28 um joined to M8, which the flow now builds (each by splicing the new grid into layout-c-1's DEF and solving VSS at that alignment).
  The ranking now takes, besides its 10 um steps, each shift just after a bump column or row has left the die over the east or north edge (0.1 um past it), 36 alignments in all.
* layout-c-2 (place-c-20, 332 rows, the chosen placement): 0 router violations and 0 antenna faults, +111.9 ps setup and +2.8 ps hold on the route stage's extraction, +10.1 ps hold after the ECO stage (227 cells), 431 hold cells (239 at scan inputs, 53 at SRAM inputs), the tree 229.2 to 273.4 ps with 44.2 ps of skew at SS after routing and the SRAM clock pins at 250.0 to 260.7 ps.
* ir-c-2 (layout-c-2): 48.58 mW in the workload (36.72 mW in the macros), against the goal of 48.6 mW. The sign-off command's checks give:

  ==========================================  ======  ======  =========================================
  bumps moved (um)                            VDD     VSS     worst instance
  ==========================================  ======  ======  =========================================
  0, 0 (signed off)                           1.11%   1.35%   copy A's lowest macro (VSS)
  1.02, 0 (east VSS column just off)          1.02%   1.95%   copy C's lowest macro
  1.02, 30                                    0.80%   1.89%   copy C's lowest macro
  21.02, 11.9 (east VDD column just off)      1.83%   1.44%   copy C's lowest macro (VDD)
  ==========================================  ======  ======  =========================================

  Every drop is within 2%, so 332 rows meet condition (c), with 0.05 points to spare at the worst alignment.

The chosen height is 332 core rows: a die of 160.92 x 91.8 um, 14,772 um2, 15.0% below the block.

Not judged here: closure and sign-off of ``vxu_c``. The trial layout's power (48.58 mW) leaves 0.02 mW to the goal and its worst drop 0.05 points to the limit; the pads' passage over single straps within a 5 um step is not ranked.
