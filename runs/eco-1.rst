eco-1: the ECO stage on the routed database
===========================================

The flow has a scripted ECO stage between routing and the final database (``flow/eco.tcl``, ``make eco``), which ``make signoff`` runs.
It extracts the routed database, times setup at SS and hold at FF, and starts a round only where the worst slack lies below its margin: fillers out, incremental global route, ``repair_timing`` for hold and then setup, legalization, fill, detailed routing of what changed, and extraction again.
A clean route passes through unchanged.

On route-2 the stage read +60.8 ps of setup and +5.1 ps of hold, both above the first margins (5 ps and 3 ps), and added nothing; signoff-3 is that layout.

Hold inside a flat core reads a few picoseconds worse than in the block alone, and signoff-3 met hold at FF by only 4.7 ps, so we raised the stage's hold margin to 10 ps (commit below) and let it repair the routed database.

========================================  ==============  ==========================================
figure (the stage's own extraction)       route-2         after the ECO
========================================  ==============  ==========================================
setup at SS                               +60.8 ps        +60.8 ps
hold at FF                                +5.1 ps         +12.0 ps
hold buffers inserted                                     579 (542 more cells with the fill redone)
router violations after the round                         0
antenna violations after the round                        0
========================================  ==============  ==========================================

A trial with margins of 12 ps (hold) and 80 ps (setup) on the same database added 594 cells and read +80.6 ps and +13.2 ps, with no router or antenna violation, so the setup branch of the stage has run once too, though it is not used by the committed margins.
signoff-4 gives the sign-off figures of the ECO'd layout.
