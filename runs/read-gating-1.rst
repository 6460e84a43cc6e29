read-gating-1: SRAM reads only for operands that the working file does not supply
===================================================================================

Every edge of a macro's read clock costs 1.345 pJ, whether the word is used or not.
Until release 1.1 a used operand read its copy even when the working-file lookup had found its producer, and OS then dropped the SRAM word for the working file's.
Commit c20d673 joins the lookup's miss to each copy's read enable, so a hit no longer clocks the copy's three macros, and repair still reads all three copies.
The change came after RTL freeze, so it was reviewed as the architecture was (rows G1 to G3 of the design review).

Checks
------

* The twelve testbench runs pass on the changed RTL, and the bench logs hold no read of a word that the same edge writes (7,092 macro reads of that kind in release 1.1's logs, none now).
* An assertion in ``vxu_sram_64x64`` (commit f6417c8) now fails any such read. With the operand stage of release 1.1 and the assertion, eleven of the twelve runs fail on it; the workload run, which never hits, passes.
* The pipeline model already read the SRAM only on a miss, and asserts that no read meets a write of one address at one edge, so it needed no change. ``make model`` on commit 7df9d26 passes: the protocol model (6,223 states), the pipeline model with one thread and two registers (1,678,463 states in 192 s) and with two threads and one register (659,815 states), and each of the six failing variants gives its counterexample.
* Equivalence, gate-level simulation and the mutation check pass in the sign-off runs of the new RTL. The mutant that drops the new term changes only reads whose data no output uses, which the mutation check sets aside.
* Timing of the enable: the path now runs from the issue register and the entries' tags through the lookup's compare to each read gate's enable, about 15 cells. On the layout of c20d673 its worst slack at SS was +141.9 ps (class_q to ``u_copy_b.u_sram_lo.u_read_gate``, OpenSTA on the flow's extraction), and the write gates' enables stayed the tightest at +113.7 ps. ``make read-ports`` now reports the nine read gates on every layout.

Power
-----

The workload's sources are registers 0 to 15 and its destinations 16 to 31, so no lookup in it ever hits and the change cannot save power there.
We measured it also on the ``dependent`` run, whose consumers read their producers at every distance, with the sign-off command's power check over the whole run (``signoff/vxu-run.toml``).
Both layouts below were built with release 1.1's flow, so the RTL is the only difference.

================================  ===================  =======================
figure                            release 1.1          c20d673 (gated reads)
================================  ===================  =======================
workload, block                   50.372 mW            50.389 mW
workload, SRAM read clocks        13.622 mW            13.622 mW
``dependent``, block              12.476 mW            11.886 mW
``dependent``, SRAM read clocks   2.371 mW             1.817 mW
================================  ===================  =======================

The 0.017 mW of the workload come from the new layout's logic, not from the macros.
In ``dependent`` the read clocks draw 23% less and the block 4.7% less.

Result
------

The change is kept: it saves a quarter of the read-clock power wherever operands follow their producers, it removes every read of a word that is written at the same edge, and it costs nothing in the workload.
It does not move the workload's power figure, so the power goal of release 1.2 has to come from the logic.
