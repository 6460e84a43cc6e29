trace-1: the setup lost between the two grids of pdn-1
======================================================

signoff-1 timed the block at +106.4 ps and signoff-2 at +75.6 ps, and the only change between them was the grid of pdn-1 (narrow via stacks in both variants, M6 straps at half the mesh pitch and midway between the M8 straps in variant B).
We rebuilt both variants of pdn-1 to the route stage in a scratch checkout of a7e08e0 at 8 threads, B as committed and A with the M6 straps back at a 5.4 um pitch from 0.5 um.
Both reproduced pdn-1 exactly: +108.0 ps for A and +61.1 ps for B at the route stage.

Where the slack went
--------------------

The two variants are alike up to the route stage, and B is even ahead there.

=============================  ==========  ==========
stage (worst setup, ps)        A           B
=============================  ==========  ==========
placement                      +69.8       +90.2
clock tree, placement wires    +28.9       +39.1
route, extracted               +108.0      +61.1
=============================  ==========  ==========

B's worst path runs inside the add pipe, from ``u_adder.a2_propagate[1]`` to ``u_adder.a3_sum[98]``, over 25 cells at (32 to 40, 36 to 48) um, far from the SRAM columns where the M6 straps and the stacks were added.
Its nets are 0.2 to 9.5 um long, so no net of it crosses a strap or changed layer.
The same path in A has the same cells in the same places, and meets the clock with 119.1 ps.
What differs is their size and threshold: in A the route stage's repair on global routes had made 13 of the 25 cells larger or SLVT, in B none of those.

=======================  ========================  ========================
cell on the path         A                         B
=======================  ========================  ========================
``u_adder._3929_``       OR5x1 SLVT, 36.9 ps       OR5x1 LVT, 45.7 ps
``u_adder._3976_``       OAI21x1 SLVT, 23.4 ps     OAI21x1 LVT, 29.1 ps
``u_adder._5234_``       AO21x2, 33.9 ps           AO21x1, 40.7 ps
``u_adder._5235_``       AO21x2, 37.7 ps           AO21x1, 51.4 ps
whole path               +119.1 ps                 +61.1 ps
=======================  ========================  ========================

So the 47 ps at the route stage (31 ps at sign-off) did not go into wires moved by the grid.
The flow repairs setup only up to zero slack, and with positive slack after the tree, how much margin the route stage's repair leaves is an accident of where it started.
The grid change moved the global placement a little, and that was enough.
The layout of this release keeps the M6 pitch of B and times the block's worst paths after each grid change in its own records (grid-1, signoff-3).

Not checked
-----------

We did not rerun the sign-off command on A and B, and compared only the worst paths of the route stage.
