hold-2: hold cells by cause, from 2,108 to 335
===============================================

Release 1.1 held 2,108 hold cells (power-0).
``make hold-cells`` counts them on every layout by one rule, the cells that hold repair inserted (the router names them ``hold<N>``), and follows each to the pins it protects and back to what launches the path.
The steps below were taken one at a time on the layout flow, each judged by that count on a full layout to the ECO stage at 4 threads.
The ECO stage's margin of 10 ps at FF on the flow's extraction was kept throughout.

What the repair logs showed
---------------------------

The repair logs of release 1.1 read ``Found 14 endpoints with hold violations`` and then ``Inserted 520 hold buffers`` on global routes, and ``Found 38`` and ``Inserted 573`` in the ECO stage.
The router's hold repair pads every end that meets the margin narrowly, not only the ends under it, and with the scan chains' many shift steps a few picoseconds above the margin that padding made most of the count.
With the narrow cells free (narrow-1) and that padding still on, the count was 2,046, 1,378 of them on scan inputs.

Steps
-----

==========================================  =====  =====  =====  =====  =====  =====
layout                                      SI     SRAM   gates  one    ports  total
==========================================  =====  =====  =====  =====  =====  =====
release 1.1 (signoff-7)                     1,088  187    308    8      517    2,108
narrow cells free (3a1f9fe)                 1,378  68     240    4      356    2,046
+ scan order by leaf clock net              745    95     217    4      352    1,413
+ issue and load registers lifted 20 ps     763    70     246    5      257    1,341
+ leaf order that prefers earlier leaves    727    62     272    5      282    1,348
+ repair of the ends under the margin only  229    34     26     1      109    399
+ pins at release 1.1's places (signoff-8)  206    14     23     2      90     335
==========================================  =====  =====  =====  =====  =====  =====

SI is a scan input, SRAM an SRAM input, gates a register behind another clock gate than its launcher, one a register behind the same gate and ports a path from an input port.

* Scan order by leaf clock net (``flow/scan_order.tcl``, after the tree is built). A shift between registers of two leaf nets sees the skew between the leaves. Each chain keeps its registers, its first net and its last register, and takes them leaf net by leaf net: steps between leaves fell from 1,670 to 764. Of the next three leaves the chain takes the latest that is clocked no later than the one it leaves, so 183 steps instead of 813 shift into a later leaf.
* Port registers ahead. The input delays count from the registers' mean clock arrival, and the tree clocked the load and issue registers up to 25 ps after it. Their gates are lifted up the tree like the SRAM gates, to 20 ps ahead of the mean at SS.
* Repair of the ends under the margin only (``hold_repair_options`` in the tool layer): the margins stay 5 ps in the stages and 10 ps in the ECO stage.

Without the scan order, on the final flow, the count is 676 (545 on scan inputs), and without the port lifts 350 (121 from ports), so both steps are kept.

Figures
-------

=====================================  ==============  ==============
figure                                 signoff-7       signoff-8
=====================================  ==============  ==============
hold cells                             2,108           335
hold cells' area                       173.4 um2       21.6 um2
hold at FF, sign-off                   +12.1 ps        +7.9 ps
hold at FF, ECO stage (flow)           +12.1 ps        +10.1 ps
setup at SS, sign-off                  +101.6 ps       +102.8 ps
=====================================  ==============  ==============

The sign-off hold slack fell by 4.2 ps, because the ends are no longer padded beyond the margin.
It stays positive at every corner and mode.
