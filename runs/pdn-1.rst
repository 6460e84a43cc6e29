pdn-1: via stacks and M6 pitch of the power grid
================================================

signoff-1 failed two DRC rules in the grid and the IR drop, so we rebuilt the layout twice in scratch copies of commit 03b3380, each with one change to ``flow/pdn.tcl`` and ``flow/settings.tcl``, and ran the sign-off command's drc, grid, routing, lvs, power and ir checks on each.

Cause
-----

Each stack from an M6 strap up to the M9 mesh was built over the full 1.6 um width of the M9 strap.
That left an M7 pad 1.576 um wide, where M7 allows 0.64 um across its direction (M7.W.2), and its V6 cuts were the kit's wide bars, set 0.034 um apart where the deck wants 0.045 um (V6.S.1-2-3).

The IR drop had a cause of its own.
The grid only builds a stack where its M8 pad is clear of the M8 straps by about 1 um, which we read from where the stacks land.
With the M6 straps at a 5.4 um pitch against the M8 straps' 5 um spacing, only 3 of the 20 M6 straps of each net met that, all in the band y = 45 to 61 um, so 48 stacks a net fed the whole M5 and M6 grid, and the grid's log warned of the rest ("Remaining channel ... on M6").
This is why the rails in signoff-1 were best near y = 60 um.

Fix
---

Variant A holds each stack to five columns of square cuts at 0.128 x 0.114 um and leaves out the wide V6 bars, which gives an M7 pad of 0.544 x 0.282 um (0.544 is one of M7's listed widths).
Variant B adds to A an M6 pitch of half the mesh pitch (5.0 um), with the M6 straps midway between the M8 straps.
The rails, the strap layers, the mesh and the M9 supply pins are unchanged.

=========================  ===================  ===================  ===================
figure                     signoff-1            A: stacks            B: A and M6 pitch
=========================  ===================  ===================  ===================
rule M7.W.2                22                   0                    0
rule V6.S.1-2-3            249                  0                    0
drc, grid, routing, lvs    drc fails            pass                 pass
drop, VDD                  25.7% (180 mV)       26.5% (185 mV)       2.92% (20.5 mV)
drop, VSS                  27.9% (195 mV)       28.9% (202 mV)       3.08% (21.6 mV)
power                      65.8 mW              65.7 mW              65.8 mW
stacks M6 to M9, each net  48                   48                   336
route stage, setup / hold  +95.7 / +4.0 ps      +108.0 / +4.6 ps     +61.1 / +5.5 ps
=========================  ===================  ===================  ===================

We took variant B (commit a7e08e0).
Its worst drop is still at the SRAMs of column C on the east edge (``u_copy_c.u_sram_par`` at 155.66, 53.9 um), and the cell rails alone read up to 2.35% of VDD, so the IR limit is not met yet.
Setup at the route stage fell from +108 to +61 ps with B, which we did not trace; the whole run on B (signoff-2) times it at sign-off.
The deck's set-aside rules (those that stock blocks break too) grew in B: V6.M7.AUX.2 from 189 to 1,206 and V7.M8.AUX.2 from 870 to 2,007.
