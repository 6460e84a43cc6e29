narrow-1: gates with two inputs on one net, and the narrow cell sizes
=======================================================================

Release 1.1's final netlist held 9,194 gates with two or more inputs on one net (power-0), 1,306 um2 of its 5,359 um2.
Most were AO32x1, OA332x1 and AO332x1 with two inputs joined, each doing the work of an AO22, OA222 or AO32.
They came out of synthesis this way (9,339 in the synthesized netlist of the gated RTL), so neither repair, nor the ties, nor scan made them.

Cause
-----

The synthesis script and the layout settings barred every narrow cell size (``*xp*`` and ``*x1p*``), as the stock platform does to ease congestion.
That leaves no AOI or OAI gate at all, since ASAP7 has those only in narrow sizes, and no AO22 smaller than AO22x1 (0.131 um2).
An AO32x1 with two inputs on one net is 0.117 um2, so the mapper took it for every AND-OR term of that shape, and likewise OA332x1 for OA222.
The fix is at the mapping: the narrow sizes are free in synthesis and in every layout step.
The platform's reason, congestion, does not hold here, since the rows outside the macro channels are under half full.

Result
------

All runs below are of the gated RTL (c20d673).

=====================================  ===========================  ===========================
figure                                 narrow sizes barred          narrow sizes free (3a1f9fe)
=====================================  ===========================  ===========================
cells with joined inputs, synthesis    9,339                        846
synthesis estimate, area               6,395.0                      5,942.7
cell area after routing                5,312.6 um2                  4,862.6 um2
setup at SS after routing (flow)       +93.8 ps                     +88.0 ps
global-route overflow, edges           37                           31
router violations                      0                            0
workload power (sign-off power check)  50.389 mW                    48.632 mW
=====================================  ===========================  ===========================

The 846 gates that keep joined inputs are mostly OAI322xp33 and AOI322xp5, which are themselves the smallest cover of their terms (an AOI222xp33 is larger than an AOI322xp5).
With the synthesis weighing power too (d446e6f) the final netlist holds 186 of them, 24.0 um2 (signoff-8).
Hold repair now takes HB1xp67 delay cells instead of BUFx2, and the other repairs use narrow buffers where they serve.
A trial that kept the weakest sizes (xp33, xp25, xp2) barred gave the same area but only +48.7 ps after routing and an overflow of 59 edges, so all sizes are free.

Equivalence of the placed netlist with the RTL passes (``make equivalence``), and so do the sign-off runs signoff-8 and the closing run.
