hold-1: hold buffers, the SRAM clocks, and the tie cells
========================================================

Hold at FF was met by 5.3 ps in signoff-2, with 3,252 hold buffers in the final netlist (2,617 of them from the tree stage, cts-1).
The closure work expected most of them at the SRAM inputs, whose view asks for about 50 ps of hold, and proposed clocking the macros earlier.

Cause, buffer by buffer
-----------------------

We followed every hold buffer of the final netlists forward to the pin that it protects and back to what launches the path (a script over the netlist, not part of the flow).

=============================  ==========  ==========
hold buffers protecting        signoff-2   signoff-3
=============================  ==========  ==========
scan inputs (SI)               2,324       716
other register inputs          857         966
SRAM inputs                    45          60
paths from ports               26          25
total                          3,252       1,767
=============================  ==========  ==========

The SRAM inputs took only 45 of them.
Nearly three quarters guarded scan shifts, and there the cause was the clock gates: in the tree stage's netlist of the gated RTL, 1,903 of the 3,900 steps between registers of different clock gates needed a buffer and only 6 of the 1,862 steps within one gate's registers did.
The chains had been stitched by location alone, so two registers side by side under different gates followed each other, with the skew between the two gates' branches on a path of one wire.

Fixes
-----

* Scan order by clock gate (``flow/scan.tcl``): within each 20 um stretch of a chain's band the registers are taken gate by gate, nearest first, starting with the gate that ended the last stretch. Steps between different gates fell from 3,900 to 906 (of which 419 needed a buffer), and the scan inputs' buffers from 2,324 to 716.
* SRAM clock gates beside their pins (``flow/place.tcl``). Placement had put each port's gate near the logic of its enable, up to 80 um from the macro, and the gate then drove the clock wire to the pin with a slew of 158 ps.
* SRAM clocks ahead of the registers (``flow/cts.tcl``). After the tree is built, each SRAM gate is lifted up its branch one buffer at a time until its macro is clocked 15 ps ahead of the registers' mean arrival, and a lift that lands more than 10 ps beyond that is taken back. A 30 ps advance put one macro 90 ps ahead of the latest register after routing (83 to 90 ps over all sinks, against the 80 ps limit), because one buffer is worth 20 to 60 ps and the placement estimate missed the routed arrival by up to 30 ps.

=====================================  ==========  ==========
figure                                 signoff-2   signoff-3
=====================================  ==========  ==========
hold at FF, block                      +5.3 ps     +4.7 ps
hold at FF, into the SRAM inputs       +17.8 ps    +22.6 ps
setup at SS, into the SRAM inputs      +144.3 ps   +147.3 ps
hold at FF, from the SRAM read data    +165.8 ps   +166.4 ps
setup at SS, from the SRAM read data   +459.7 ps   +509.2 ps
setup at SS, block                     +75.6 ps    +72.4 ps
SRAM clock pins at SS                  with the    232.6 to 274.4 ps, registers
                                       registers   256.9 to 282.5 ps (route-2)
hold buffers                           3,252       1,767
=====================================  ==========  ==========

The SRAM slacks are timed on the final DEF with the sign-off command's parasitics (SS for setup, FF for hold), in a session of our own with the flow's libraries.
The earlier SRAM clocks gave the read paths 50 ps more but did not remove the few buffers at the SRAM inputs, and the block's hold margin is still set by register-to-register paths between clock gates (+4.7 ps at FF).

Tie cells
---------

Repair gave every constant pin its own tie cell: 576 write-mask pins and 144 unused data pins of the parity macros took 720 tie cells along the macros' west edges, 724 in the block with the other constants.
Neighbouring constant pins of one macro now share a tie (up to eight pins within 4 um), placed beside them, and the shared nets are kept from repair (``flow/ties.tcl``).
Placement reports ``ties: 720 macro pins on their own tie cells, now 90 tie cells``, and the final netlist holds 100 tie cells in place of 724.
No buffer stands behind any of them.

Not checked
-----------

We did not try a clock advance between 15 and 30 ps, nor a hold target for the gated branches in the tree, which is where the remaining 966 register-to-register buffers come from.
