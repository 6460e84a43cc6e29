drc-2: the DRC windows that the 1.1 GHz grade's runs reached
============================================================

The drc check runs the flow's deck on 38 of the die's 187 windows in each run (17 x 11 windows of 9.47 x 9.82 um), and ``--seed`` draws another sample, as drc-1 records for the release 1.1 layout.
This record covers the 1.1 GHz grade's layout of release 1.3, from the clean clone of commit 0513c85 that signoff-14 built.
The draw depends on the layout: the default draw of release-5 holds other windows than that of the 1.0 GHz layouts.

Runs
----

Each seed ran as ``signoff run signoff/vxu_1g1.toml --only drc --seed N -j 4`` on the final layout, in a folder of its own, three at a time; each took about 15 minutes.
The seeds are those that drc-1 had found to add the most windows on the 1.1 layout, in the same order.
``flow/drc_windows.py 160.92 108.0`` over the drc folders of release-5 and the twelve runs gave the counts below.

=======  ====  ===========  ==============  ==========================
seed     drc   new windows  windows in all  stock markers (not judged)
=======  ====  ===========  ==============  ==========================
default  pass  38           38              31,025 (signoff-14, release-5)
28       pass  26           64              30,155
34       pass  23           87              29,805
55       pass  14           101             31,105
7        pass  8            109             29,562
53       pass  6            115             32,132
64       pass  6            121             29,585
15       pass  2            123             31,327
35       pass  5            128             31,106
71       pass  4            132             32,313
48       pass  1            133             32,203
29       pass  3            136             29,823
39       pass  2            138             30,296
=======  ====  ===========  ==============  ==========================

No run found a marker outside the 13 rules that stock blocks break too.

Not reached
-----------

The thirteen draws judged 138 of the 187 windows; 49 were not reached (column, row from the lower left, from 0):
0,0 0,1 0,3 0,7 1,0 1,2 1,3 2,10 5,1 9,8 11,8 12,0 12,3 12,4 12,5 12,8 12,9 12,10 13,0 13,2 13,3 13,4 13,5 13,6 13,7 13,8 13,9 14,4 14,5 14,6 14,7 14,9 14,10 15,0 15,1 15,2 15,4 15,10 16,0 16,1 16,2 16,3 16,4 16,5 16,6 16,7 16,8 16,9 16,10.
Most lie in the east fifth of the die (columns 12 to 16), over SRAM columns B and C and the channels beside them, where a window holds a macro's black box or few cells; the rest lie mostly in the west corners.
The last six seeds added one to five windows each, so further seeds were not run.
Detailed routing closed with no violation of the router's own rules over the whole die, and LVS traces every wire, but neither runs the deck on the windows not reached.
