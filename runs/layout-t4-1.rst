layout-t4-1: the derivative's first tree and routes
====================================================

We took the derivative from placement to GDS with ``make VARIANT=t4 layout`` at 8 threads, and ran it four times while fixing what each run showed.
Each run used the block's stages and settings, and only the fixes below changed between them.

The first tree
--------------

The tree builder's own estimate was 11.6 ps of skew, but after the SRAM clock gates had been lifted up their branches the route stage's clock report read 128.2 ps at SS, with insertion up to 358.0 ps, over the 350 ps limit.
The latest registers were the store-word registers behind ``u_retire.u_store_gate``:

::

     27.80  554.67 v clk_trunk_1/Y (BUFx16f_ASAP7_75t_L)
     37.09  619.90 v clk_trunk_3/Y (BUFx16f_ASAP7_75t_L)
    150.68  770.58 v clkbuf_leaf_5_clk_trunk_3_out/Y (BUFx12f_ASAP7_75t_L)
     28.13  798.70 v u_retire.u_store_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)

Two SRAM gates had been lifted onto that leaf, which sits at (93.5, 58.6) um, 50 um from the trunk's end, and their long wires made it 150 ps slow for everything else it drives.
The lift loop judged each gate only by its own arrival.
It now lifts one gate at a time and takes a lift back when any register becomes later than before the lifts by more than half the lift window (5 ps).
In the release layout the route stage's clock report reads 239.7 to 270.4 ps at SS (30.7 ps of skew), and the own check 268.1 and 28.8 ps on the sign-off extraction (signoff-21), against the block's 53.1 ps in release 1.2 and 77.3 ps with the spares.

The first routes
----------------

=====================================  =============  ===============================================
columns A, B (x of the west face, um)  router faults  where
=====================================  =============  ===============================================
98.040, 124.760 (the block's pitch)    855            M4 at column B's pins, shorts to the macro's
                                                      supply stripes
98.016, 124.752 (track over pins)      1,798          the same at columns A and B
97.992, 124.728 (track 0.012 um west)  3              one read-data pin of copy A's upper macro
the same, and the ECO stage's reroute  0
=====================================  =============  ===============================================

The 128-word macro's M4 supply stripes start 0.024 um east of its pins (the 64-word macro's start 0.072 um east), and a via that the router drops onto a pin from an M5 track over it reaches the stripes with its M4 patch.
Column C, flush with the core's east edge, has an M5 track 0.020 um inside its pins and routed clean in every run, as did column A in the first run with a track 0.012 um west of its pins.
The macro stage now moves each column but the flush one west until an M5 track lies 0.012 um west of its pins, which moves columns A and B by 0.048 and 0.032 um and leaves every channel at least 16.2 um wide.
The three faults left at one pin were against the macro's own supply stripe; the ECO stage's room loop had stopped on them, because it tried to move the macro itself (ODB-0359).
It now leaves macros in place and routes again the nets of the macro's pins within a micron of the fault, which cleared them.

Not covered here: the closing run's figures, which are in runs/release.rst.
