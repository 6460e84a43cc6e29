drc-1: the DRC windows that the sign-off runs reached
=====================================================

The drc check runs the flow's deck on a sample of the die: 38 of its 187 windows (17 x 11 windows of 9.47 x 9.82 um), a fifth, and ``--seed`` draws another sample.
The closing run of release 1.0 therefore judged 38 windows, while the README said only that DRC passed.
This record covers the 1.1 layout, built identically by grid-2's run and by the closing run signoff-7 (commit 2f98001); the default draw of both runs is the same.

How the seeds were chosen
-------------------------

The draw is not uniform.
A run cuts all of its windows before its decks start, so we started runs with seeds 2 to 82, read which windows each had cut (``flow/drc_windows.py`` places each window by its clipped shapes), and stopped them; 78 of the 81 gave a complete list.
Over those 78 draws and the default one, the windows in the middle of the logic came up 15 to 25 times each, and 23 windows never came up:

* column 16, rows 1 to 10, and column 13, rows 2 to 8: macro columns C and B, where a window holds a macro and a strip of rows less than 2 um wide;
* (0, 0), (0, 1), (1, 0), (2, 10), (14, 7) and (14, 10): corners and the channel between B and C, where few cells stand.

Columns count from the west edge and rows from the south edge, from 0.
We then ran in full the seeds that added most windows to those already judged, in order, and the full runs drew exactly the windows that their first minute had cut.

Runs
----

Each seed ran as ``signoff run signoff/vxu.toml --only drc --seed N --out build/signoff/drc-seedN -j 4`` on the final layout.

=======  ====  ===========  ==============  ==========================
seed     drc   new windows  windows in all  stock markers (not judged)
=======  ====  ===========  ==============  ==========================
default  pass  38           38              30,626 (grid-2, signoff-7)
28       pass  27           65              29,041
34       pass  23           88              29,406
55       pass  18           106             28,841
7        pass  10           116             29,046
53       pass  9            125             29,559
64       pass  6            131             28,274
15       pass  5            136             30,319
35       pass  4            140             30,423
71       pass  4            144             30,247
48       pass  3            147             29,644
29       pass  2            149             28,502
39       pass  2            151             30,484
=======  ====  ===========  ==============  ==========================

No run found a marker outside the 13 rules that stock blocks break too, so nothing in the flow needed a fix.

Not reached
-----------

Thirteen draws judged 151 of the 187 windows, and ``flow/drc_windows.py`` over the runs' drc folders lists the other 36:

* the 23 that no draw of the 79 reached, listed above, which ``--seed`` cannot reach;
* 13 that some probe drew, at (0, 7), (1, 2), (1, 10), (13, 9), (14, 4), (14, 6), (14, 9), (15, 0), (15, 1), (15, 2), (15, 4), (15, 10) and (16, 0). Further seeds would reach them at one or two windows a run, each run about 15 minutes on four cores, and we stopped at thirteen draws.

Detailed routing closed with no violation of the router's own rules over the whole die, and LVS traces every wire, but neither runs the deck.
