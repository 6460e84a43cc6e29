signoff-5 to signoff-10 and release-1 to release-4: the closing runs of releases 1.0, 1.1 and 1.2
===================================================================================================

signoff-5 is ``make signoff`` on a clean checkout of commit f46f781, with build/ linked to an empty folder, run with an empty environment apart from PATH.
It rebuilt every stage from synthesis to GDS at 8 threads, ECO stage included, ran the whole sign-off, the seven own checks and the read-port report, and exited 0.
The layout came out identical to signoff-4's: route at +60.8 ps and +5.1 ps, the ECO stage's 579 hold buffers, +60.8 ps and +12.0 ps after it on the flow's extraction.

release-1 is ``signoff run signoff/vxu.toml --release -j 8`` on that checkout and layout, right after.

::

  signoff-5   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              own checks: PASS, 7 checks
  release-1   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run)

Both runs give the same figures, and both passed the record check against runs/signoff.csv (19 of 19 within 2%).

=====================================  =======================
figure                                 signoff-5 and release-1
=====================================  =======================
setup at SS / hold at FF               +72.4 ps / +12.0 ps
shift setup at SS                      +5,396.8 ps
IR drop VDD / VSS                      1.56% / 1.32%
power (macros)                         50.4 mW (36.8 mW)
placed cells, cell area                34,399, 5,365.8 um2
clk mean arrival, skew, port skew      246.4, 24.0, 8.8 ps
coverage, lines / branches             99.6% / 99.1%
mutants caught                         28 of 30, 15 of 20
DRC, LVS, routing                      pass, 0 router violations
=====================================  =======================

The own checks on the same layout: nine chains shift exactly, control outputs known after reset, insertion 280.1 ps and skew 48.5 ps at SS over every register and SRAM clock pin (209.7 / 32.5 ps at TT, 171.0 / 23.5 ps at FF), SLVT 0.28%, lowest macro 3.295 mW, 97.1% of ``clk`` registers gated, and the white-box checks in all twelve runs.

The mutation check's draw on this RTL left seven survivors, four of them on the stored check state, which the white-box checks catch on the RTL, and two on the stored source registers (4 and 29), which no run reached.
A repair sweep through every working-file entry and operand port was added to the ``repair`` run for those two (verification document, Mutants), and the closing run and the release run were repeated on commit a616a68.

Second closing run
------------------

signoff-6 is ``make signoff`` on a clean checkout of a616a68, in the same way, and release-2 is the release run on it right after.
The layout is identical to signoff-5's, and so are every timing, power and IR figure above.

::

  signoff-6   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              own checks: PASS, 7 checks
  release-2   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run)

The mutation check now catches 30 of the 30 mutants over all modules (28 in signoff-5) and 15 of the 20 in control logic.
The survivors are the four of the stored-check kind (91, 98, 101, 105), which the white-box checks catch on the RTL, and 108, which the verification document argues no legal stimulus reaches.
The working file's read-port report of signoff-6 is the table of the specification (Timing budgets).

Release 1.0 left open that ``make ir-shifted`` read 2.10% on VDD with the bumps moved by half a pitch, and that ``make check-views`` failed one port group by 3.4 ps beyond its tolerance.

Release 1.1
-----------

signoff-7 is ``make signoff`` on a clean checkout of commit 2f98001, with build/ linked to an empty folder and an empty environment apart from PATH.
Besides the sign-off command and the own checks it now runs the read-port report, ``make check-views`` with its self-test, the IR ranking and the power and IR checks at the worst ranked alignments.
The layout is identical to that of grid-2 (the same DEF, and a GDS that differs only in its time stamps).
release-3 is ``signoff run signoff/vxu.toml --release -j 8`` on that checkout and layout, started while signoff-7 was running its alignment checks, which write to folders of their own.

::

  signoff-7   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (record 19 of 19 within 2%, against the figures that grid-2's layout recorded)
              own checks: PASS, 7 checks
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              four damaged views refused
              ir-alignments: PASS at the moves (10, 30), (10, 0) and (30, 20):
                VDD 0.85%, 0.83%, 1.40%; VSS 1.52%, 1.48%, 0.97%
  release-3   SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run)

=====================================  ===========================  ===========================
figure                                 signoff-6 and release-2      signoff-7 and release-3
=====================================  ===========================  ===========================
setup at SS / hold at FF               +72.4 ps / +12.0 ps          +101.6 ps / +12.1 ps
shift setup at SS                      +5,396.8 ps                  +5,410.6 ps
IR drop VDD / VSS, signed off          1.56% / 1.32%                0.88% / 1.25%
IR drop, worst ranked alignment        2.76% VDD (ranking)          1.52% VSS (sign-off command)
power (macros)                         50.4 mW (36.8 mW)            50.4 mW (36.8 mW)
placed cells, cell area                34,399, 5,365.8 um2          34,115, 5,358.9 um2
clk mean arrival, skew, port skew      246.4, 24.0, 8.8 ps          249.3, 28.6, 6.5 ps
own check insertion and skew at SS     280.1, 48.5 ps               286.9, 43.4 ps
coverage, lines / branches             99.6% / 99.1%                99.6% / 99.1%
mutants caught, default draw           30 of 30, 15 of 20           30 of 30, 15 of 20
views' check, worst group              -8.36 ps (fails)             +2.10 ps (passes)
read ports, worst                      +136.7 ps (port 4)           +156.5 ps (port 4)
DRC, LVS, routing                      pass, 0 router violations    pass, 0 router violations
=====================================  ===========================  ===========================

The SLVT share is 0.25%, the lowest macro draws 3.296 mW, and 97.1% of ``clk`` registers are gated.
The DRC windows of further seeds are in drc-1, and the mutation draws 2 and 3 in collision-1.

Release 1.2
-----------

signoff-10 is ``make signoff`` on a clean clone of commit 93a1447, with build/ linked to an empty folder and an empty environment apart from PATH.
It rebuilt every stage from the workload run's activity and synthesis to GDS at 8 threads, and the final DEF is identical to that of signoff-8 and signoff-9.
release-4 is ``signoff run signoff/vxu.toml --release -j 6`` on that clone and layout, started once the layout was built, with a folder of its own.

::

  signoff-10  SIGNOFF OPEN vxu (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults
              OPEN  goals  4 of 5 items passed
                fail power_mw: 48.22 (at most 45) [open: ...]
              PASS  record  19 of 19 items passed
              own checks: PASS, 7 checks
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              four damaged views refused
              ir-alignments: PASS at the moves (10, 30), (10, 0) and (30, 20):
                VDD 0.84%, 0.82%, 1.39%; VSS 1.51%, 1.46%, 0.95%
              hold cells: breakdown: PASS, 335 hold cells, at most 1054 allowed
  release-4   SIGNOFF FAIL vxu (not signed off): 27 passed; failed: goals; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults

The clone lies outside the project's working folder, where the lock check is not applicable; it passed on the same layout in the working checkout (signoff-9).
The release run counts the open goal as failed, as its bars allow nothing open, so release 1.2 is not signed off, and release 1.1 stays the signed-off release.

=====================================  ===========================  ===========================
figure                                 signoff-7 and release-3      signoff-10 and release-4
=====================================  ===========================  ===========================
setup at SS / hold at FF               +101.6 ps / +12.1 ps         +102.8 ps / +7.9 ps
shift setup at SS                      +5,410.6 ps                  +5,307.3 ps
IR drop VDD / VSS, signed off          0.88% / 1.25%                0.88% / 1.22%
IR drop, worst ranked alignment        1.52% VSS                    1.51% VSS
power (macros)                         50.4 mW (36.8 mW)            48.2 mW (36.8 mW)
placed cells, cell area                34,115, 5,358.9 um2          36,141, 4,758.4 um2
hold cells                             2,108                        335
clk mean arrival, skew, port skew      249.3, 28.6, 6.5 ps          247.7, 48.5, 32.8 ps
own check insertion and skew at SS     286.9, 43.4 ps               285.3, 53.1 ps
coverage, lines / branches             99.6% / 99.1%                99.6% / 99.1%
mutants caught, default draw           30 of 30, 15 of 20           30 of 30, 15 of 20
views' check, worst group              +2.10 ps (passes)            +2.49 ps (passes)
read ports, worst                      +156.5 ps (port 4)           +165.2 ps (port 4)
SRAM read enables, worst               (not gated by the lookup)    +171.9 ps
DRC, LVS, routing                      pass, 0 router violations    pass, 0 router violations
=====================================  ===========================  ===========================

The SLVT share is 0.60%, the lowest macro draws 3.295 mW, and 97.1% of ``clk`` registers are gated.
The port skew grew because the issue and load registers are now clocked about 20 ps ahead of the mean (hold-2), within the sign-off command's bound.

Release 1.3
-----------

Release 1.3 adds the 1.1 GHz grade (configuration ``vxu_1g1``) beside the 1.0 GHz grade.
Both closing runs started from one clean clone of commit 0513c85, with build/ linked to an empty folder and an empty environment apart from PATH, beside the project's working checkout so that the lock check applies.
signoff-13 is ``make signoff`` (the 1.0 GHz grade into build/) and signoff-14 ``make GRADE=1g1 signoff`` (the 1.1 GHz grade into build/1g1), run side by side at 8 threads each; each rebuilt every stage from the workload run's activity and synthesis to GDS, the views and the project's own checks.
release-5 is ``signoff run signoff/vxu_1g1.toml --release -j 8`` on that clone and the grade's layout, with a folder of its own.

::

  signoff-13  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: frozen,
              antenna, rebuilt, levels, faults
              OPEN  goals  4 of 5 items passed
                fail power_mw: 48.22 (at most 45) [open: ...]
              PASS  record  19 of 19 items passed
              own checks: PASS, 7 checks
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              four damaged views refused
              ir-alignments at the moves (10, 30), (10, 0) and (30, 20):
                VDD 0.84%, 0.82%, 1.39%; VSS 1.51%, 1.46%, 0.95%
              breakdown: PASS, 335 hold cells, at most 1054 allowed
  signoff-14  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              own checks: PASS, 7 checks
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              four damaged views refused
              ir-alignments at the moves (10, 30), (10, 0) and (30, 20):
                VDD 0.92%, 0.90%, 1.52%; VSS 1.66%, 1.61%, 1.05%
              breakdown: PASS, 387 hold cells, at most 1054 allowed
  release-5   SIGNOFF PASS vxu_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run)

signoff-13 repeats release 1.2's closing run signoff-10 in every figure of the release 1.2 table and in the record check's 19 figures, so the 1.0 GHz grade keeps its layout and its single open row; signoff-14 repeats signoff-12 in the same way, apart from two figures that the grade's first record had wrong (runs/signoff-11.rst says which).

=====================================  ===========================  ===========================
figure                                 signoff-13 (1.0 GHz)         signoff-14 (1.1 GHz)
=====================================  ===========================  ===========================
setup at SS / hold at FF               +102.8 ps / +7.9 ps          +54.8 ps / +7.85 ps
shift setup at SS                      +5,307.3 ps                  +5,288.0 ps
IR drop VDD / VSS, signed off          0.88% / 1.22%                0.96% / 1.34%
IR drop, worst ranked alignment        1.51% VSS                    1.66% VSS
power (macros)                         48.22 mW (36.81 mW)          53.52 mW (40.34 mW)
placed cells, cell area                36,141, 4,758.4 um2          36,762, 4,770.3 um2
synthesized cells                      31,952                       31,932
hold cells                             335                          387
clock skew, port skew (sign-off)       48.5, 32.8 ps                41.6, 23.7 ps
own check insertion and skew at SS     285.3, 53.1 ps               283.3, 49.9 ps
mutants caught                         100%, control 75%            100%, control 75%
DRC, LVS, routing                      pass, 0 router violations    pass, 0 router violations
=====================================  ===========================  ===========================

Both builds ran in about 38 minutes side by side, and release-5 in about 22; the sign-off command's runs took most of each.
release-5 gives release 1.3 its sign-off: the 1.1 GHz grade passes every check with the release's bars, its goals among them, at commit 0513c85.
The 1.0 GHz grade's configuration, layout and pending row are those of release 1.2, and release 1.1 stays that grade's signed-off release.

Release 1.4
-----------

Release 1.4 gives both grades 720 spare cells in 24 groups and the REVISION register, and lays both out again at the same outline, pins and straps.
Both closing runs started from one clean clone of 316e7c3, with build/ linked to an empty folder, and the clone was moved to edcaf9c, which differs only in ``checks/whitebox.py``, before the project's own checks ran; no layout input differs between the two commits.
signoff-15 is ``make GRADE=1g1 signoff SIGNOFF_ARGS=--record`` and signoff-16 ``make signoff SIGNOFF_ARGS=--record``, side by side at 8 threads each, and both renewed their rows of runs/signoff.csv.
The clone had no shared lock beside it when they started, so their lock checks were not applicable; ``signoff lock`` on the clone passes once the lock was linked beside it, and release-6 (``signoff run signoff/vxu_1g1.toml --release -j 8`` on the same clone) passed it.

::

  signoff-15  SIGNOFF PASS vxu_1g1: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
              faults, record
              N/A  record  17 figures were written to runs/signoff.csv, not compared
              own checks: FAIL, check-clock-gating
                clock_gating: FAIL, cannot read the netlist: the clock passes spare_r0_c0_tielo
                (TIELOx1_ASAP7_75t_L), which is neither a gate nor a buffer
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              ir-alignments: VDD 0.92%, 0.90%, 1.52%; VSS 1.66%, 1.61%, 1.05%
              breakdown: PASS, 262 hold cells, at most 1054 allowed
              spares: pass (720 spares, 48 ties, 24 groups; AOI21 worst at 20.2 um)
  signoff-16  SIGNOFF OPEN vxu (not signed off): 26 passed; open: goals; not applicable: lock, frozen,
              antenna, rebuilt, levels, faults, record
                fail power_mw: 48.336 (at most 45) [open: ...]
              own checks: FAIL, check-clock-gating (as signoff-15)
              ir-alignments: VDD 0.84%, 0.82%, 1.39%; VSS 1.51%, 1.47%, 0.96%
              breakdown: PASS, 388 hold cells, at most 1054 allowed
              spares: pass (AOI21 worst at 20.2 um)
  release-6   SIGNOFF PASS vxu_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run; record 17 of 17 within 2%)

The clock-gating check had no rule for an unused spare flip-flop, whose clock pin sits on its group's TIELO net, and stopped at the first one.
a22f21b leaves such flip-flops out and counts them; on both layouts of this release it passes with 96 left out and 97.1% of the 5,713 ``clk`` registers behind a clock gate.
Every other own check passed.

==========================================  ===========================  ===========================
figure                                      signoff-16 (1.0 GHz)         signoff-15 (1.1 GHz)
==========================================  ===========================  ===========================
setup at SS / hold at FF                    +97.9 ps / +6.6 ps           +75.8 ps / +5.2 ps
shift setup at SS                           +5,200.6 ps                  +5,248.4 ps
IR drop VDD / VSS, signed off               0.88% / 1.22%                0.96% / 1.34%
IR drop, worst ranked alignment             1.51% VSS                    1.66% VSS
power in the steady window from cycle 560   48.34 mW (36.88 mW macros)   53.69 mW (40.39 mW macros)
standard cells, cell area                   37,389, 4,852.5 um2          36,962, 4,859.4 um2
synthesized cells                           32,025                       31,932
hold cells                                  388                          262
clock skew, port skew (sign-off)            43.3, 29.7 ps                45.6, 33.8 ps
own check insertion and skew at SS          292.3, 77.3 ps               272.5, 50.3 ps
spares, worst distance to a kind            20.2 um (AOI21)              20.2 um (AOI21)
router violations after the ECO stage       0                            0 (2 on M2 after routing,
                                                                         cleared by the ECO stage)
==========================================  ===========================  ===========================

The final DEF and GDS of each grade were the same bytes in three builds: the working checkout's, this clone's, and release 1.4.1's rebuild of the base in build/base; runs/base.csv holds their SHA-256.
Against release 1.3, the spares and the new placement cost 94 and 89 um2 of cell area (1.0 and 1.1 GHz) and 0.12 and 0.17 mW on the new window, and the 1.0 GHz grade's own skew figure rose from 53.1 to 77.3 ps against its limit of 80.
release-6 gives release 1.4 its sign-off: the 1.1 GHz grade passes every check with the release's bars at commit edcaf9c, and the 1.0 GHz grade is open on its power goal alone, as in release 1.2.

Release 1.4.1
-------------

Release 1.4.1 is a metal-only change on each grade's release 1.4 layout: SNAPSHOT bit 2 (CLEAR) and REVISION 0x00010401.
Its closing runs rebuild each base from edcaf9c in build/base, check both digests against runs/base.csv and the committed patch against its generator, apply the patch, route the touched nets and sign off with the frozen check against the rebuilt base.

The first closing runs, signoff-17 (``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``) and signoff-18 (``make signoff SIGNOFF_ARGS=--record``), ran side by side on a clean clone of 7f097cb, moved to a22f21b before their own checks.
Both rebuilt bases matched their digests, and both sign-off runs gave the expected verdicts: SIGNOFF PASS for ``vxu_1g1`` with 29 checks, frozen, equiv and rtl among them, and SIGNOFF OPEN for ``vxu`` on the power goal alone.
They were not taken as the release, for two reasons.
The 1.1 GHz grade's mutation check caught 14 of 20 control mutants, at its bar, because mutant 94 (the clk reset left out of the retirement decision) survived; release 1.4's runs had caught it in ``reset_clk`` by chance, and the bench of release 1.4.1 draws other random programs.
And the metal-only stage wrote its netlist with the fill cells, which the views' check, the hold-cell count and the power breakdown refused.
e7bf808 ends ``reset_clk`` with a reset sweep that catches mutant 94 at both clocks, and a84f9ba writes the netlist as the final stage does; the floorplan check and its halo case, which CI found counting the spare flip-flops as unchained, were fixed in the same commit.

::

  signoff-17  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              PASS  frozen  7 of 7 items passed (cells_added 0, cells_removed 0, cells_resized 0,
                    cells_moved 0, nets_rerouted 95)
              PASS  mutants  2 of 2 items passed (control 14 of 20; survivors 91, 94, 99, 102, 106, 109)
              own checks: PASS, 7 checks
              views_timing: FAIL (the netlist view held the fill cells)
              breakdown: FAIL, the DEF lacks 57134 cells of the netlist, such as FILLER_0_1007
  signoff-18  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: antenna,
              rebuilt, levels, faults, record
                fail power_mw: 48.388 (at most 45) [open: ...]
              PASS  frozen  7 of 7 items passed (cells_added 0, nets_rerouted 220)
              own checks: PASS, 7 checks; views' check and breakdown failed as in signoff-17

The closing runs of release 1.4.1 then started from one clean clone of a84f9ba, with build/ linked to an empty folder and the shared lock beside the clone: signoff-19 (``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``) and signoff-20 (``make signoff SIGNOFF_ARGS=--record``) side by side at 8 threads each, then release-7 (``signoff run signoff/vxu_1g1.toml --release``) on the same clone.
Both rebuilt their base from edcaf9c in build/base, matched both digests of runs/base.csv and the committed patch, and repeated signoff-17 and signoff-18 in every figure of the sign-off command.

::

  base-check: vxu_1g1 base is release 1.4 (edcaf9c...): DEF 63412bad..., GDS 9491e8fe...
  base-check: vxu base is release 1.4 (edcaf9c...): DEF 384e2a4e..., GDS 70abda05...
  metal_eco: 38 nets created, 282 pins moved, 89 nets touched (vxu_1g1)
  metal_eco: 38 nets created, 268 pins moved, 88 nets touched (vxu)
  metal_eco: 0 router violations, 0 antenna violations (both)
  layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 (both)
  signoff-19  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              PASS  frozen  7 of 7 items passed: base_layers, pins, outline, layer/M8, layer/M9,
                    layer/V7, layer/V8 0 changes; cells_added 0, cells_removed 0, cells_resized 0,
                    cells_moved 0, nets_rerouted 95
              PASS  mutants  all 30 of 30, control 15 of 20 (survivors 91, 99, 102, 106, 109)
              own checks: PASS, 7 checks (clock_gating: 95 unused spare flip-flops left out)
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              ir-alignments: VDD 0.92%, 0.90%, 1.52%; VSS 1.65%, 1.60%, 1.05%
              breakdown: PASS, 262 hold cells, at most 1054 allowed
              spares: pass
  signoff-20  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: antenna,
              rebuilt, levels, faults, record
                fail power_mw: 48.388 (at most 45) [open: ...]
              PASS  frozen  7 of 7 items passed; cells_added 0, nets_rerouted 220
              own checks: PASS, 7 checks; views' check PASS
              ir-alignments: VDD 0.84%, 0.82%, 1.39%; VSS 1.51%, 1.47%, 0.96%
              breakdown: PASS, 388 hold cells, at most 1054 allowed
  release-7   SIGNOFF PASS vxu_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run; frozen 7 of 7 against
              the rebuilt base; lock 2 of 2; record 17 of 17 within 2%)

==========================================  ===========================  ===========================
figure                                      signoff-20 (1.0 GHz)         signoff-19 (1.1 GHz)
==========================================  ===========================  ===========================
setup at SS / hold at FF                    +97.9 ps / +6.9 ps           +75.2 ps / +4.9 ps
shift setup at SS                           +5,118.9 ps                  +5,247.1 ps
IR drop VDD / VSS, signed off               0.88% / 1.22%                0.96% / 1.33%
IR drop, worst ranked alignment             1.51% VSS                    1.65% VSS
power in the steady window from cycle 560   48.39 mW (36.69 mW macros)   53.04 mW (40.15 mW macros)
cell area, synthesized cells of the new     4,852.5 um2, 31,877          4,859.4 um2, 32,002
RTL
hold cells                                  388                          262
clock skew, port skew (sign-off)            43.2, 29.8 ps                45.6, 33.9 ps
nets routed again, pins moved               220, 268                     95, 282
==========================================  ===========================  ===========================

The frozen check compares each final DEF with the base that the same run rebuilt, and finds no cell or fill cell added, removed, resized or moved, the pins and the outline unchanged and no shape changed on M8, M9, V7 or V8.
The router was asked to route the nets that the patch touched (89 and 88); in the 1.0 GHz grade it moved 132 more nets to make room, and in the 1.1 GHz grade 6.
All thirteen signal masks changed, because the clk reset's nets, which lost their counter loads, were routed again whole.
The 1.1 GHz grade's workload power is 0.65 mW below release 1.4's, 0.24 mW of it in the macros; the cause was not looked into.
Both grades' views were built again; against release 1.4's, only the LEF is the same file ("Lousada-VXU integration notes", Releases 1.4 and 1.4.1).

Both builds ran in about 50 minutes side by side on a machine shared with a CI run, and release-7 in about 20.
release-7 gives release 1.4.1 its sign-off: the 1.1 GHz grade passes every check with the release's bars, the frozen check against release 1.4's rebuilt layout among them, at commit a84f9ba; the 1.0 GHz grade is open on its power goal alone.

Release 1.5
-----------

Release 1.5 adds the four-thread derivative ``vxu_t4`` beside both grades of the two-thread block, from one RTL.
Its closing runs started from one clean clone of 82e7ff6, with build/ linked to an empty folder and the shared lock beside the clone: signoff-21 (``make VARIANT=t4 signoff SIGNOFF_ARGS=--record``) first, then signoff-22 (``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``) and signoff-23 (``make signoff SIGNOFF_ARGS=--record``) beside it, at 8 threads each, and release-8 (``signoff run signoff/vxu_t4.toml --release``) on the same clone once signoff-21 had ended.

A trial clone of dd760d8 had run the same three builds before (the derivative's layout there has the same DEF and GDS digests as signoff-21's).
It found the derivative's configuration listing four APB read bits as constant outputs, which the 32-bit read register had made live, and the derivative's IR check at other bump alignments without a configuration; ec3bf65 and e66ad19 mended both.
In the trial the derivative's own power checks also failed once, because a second build started by mistake on the same folder ran them before the sign-off command had written its power report; run again after it, they passed.

::

  signoff-21  SIGNOFF PASS vxu_t4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
              record
              figures: setup_slack_ns 0.14369, hold_slack_ns 0.006875, power_mw 48.305,
              cell_area_um2 4868, die_area_um2 17379, synth_cells 31906
              PASS  mutants  30 of 30, control 15 of 20 (survivors 91, 99, 102, 106, 109)
              own checks: PASS, 7 checks (clock_tree: 268.1 ps, 28.8 ps at SS, held to 65)
              views_timing: PASS, 18 group checks within 5 ps, every port timed alike
              ir-alignments: VDD 0.91%, 0.89%, 1.28%; VSS 1.45%, 1.33%, 0.95%
              breakdown: PASS, 357 hold cells, at most 1054 allowed
              spares: pass (worst distance 19.9 um)
  signoff-22  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              base-check: vxu_1g1 base is release 1.4 (edcaf9c...): DEF 63412bad..., GDS 9491e8fe...
              PASS  frozen, equiv, rtl; power_mw 53.038, setup_slack_ns 0.075165 (release 1.4.1's)
  signoff-23  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: antenna,
              rebuilt, levels, faults, record
                fail power_mw: 48.388 (at most 45) [open: ...]
              PASS  frozen, equiv, rtl
  compare-lef lef_compare: outline 160.92 x 108 um, 436 of 436 pins of the block in the same shapes
              (2 as bit 0 of a bus), new pins: complete_thread[1] issue_thread[1]
  release-8   SIGNOFF PASS vxu_t4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run; lock 2 of 2; record 19 of 19)

==========================================  ===========================  ===========================  ===========================
figure                                      ``vxu_t4`` (signoff-21)      ``vxu_1g1`` (signoff-22)     ``vxu`` (signoff-23)
==========================================  ===========================  ===========================  ===========================
verdict                                     PASS; release-8 PASS         PASS                         OPEN, power goal alone
setup at SS, hold at FF                     +143.7 ps, +6.9 ps           +75.2 ps, +4.9 ps            +97.9 ps, +6.9 ps
power in the workload                       48.31 mW                     53.04 mW                     48.39 mW
cell area, synthesized cells                4,868.0 um2, 31,906          4,859.4 um2, 32,002          4,852.5 um2, 31,877
hold cells                                  357                          262                          388
clock insertion and skew at SS (own)        268.1, 28.8 ps               as release 1.4.1             as release 1.4.1
layout                                      its own, DEF 3e597759...,    release 1.4.1's, rebuilt     release 1.4.1's, rebuilt
                                            GDS 99ea3e75... (runs/       from edcaf9c and its patch   from edcaf9c and its patch
                                            base.csv)
==========================================  ===========================  ===========================  ===========================

Both two-thread grades repeated their release 1.4.1 figures exactly, and their equivalence checks passed against the synthesis of the shared RTL at ``THREADS`` 2, so the two-thread function is that of release 1.4.1.
The three builds ran in about 75 minutes on a machine shared with a CI run and the trial clone, and release-8 in about 30.
release-8 gives the derivative its sign-off at commit 82e7ff6; the 1.1 GHz grade stays signed off and the 1.0 GHz grade stays open on its power goal alone.

Release 1.6
-----------

Release 1.6 adds the shorter-outline derivative ``vxu_c`` beside the four-thread derivative and both grades of the two-thread block, from one RTL and one flow.
Its closing runs started from one clean clone of f62a693, with build/ linked to an empty folder, the shared lock beside the clone and an empty environment apart from PATH: signoff-26 (``make VARIANT=c signoff SIGNOFF_ARGS=--record``) and signoff-27 (``make VARIANT=t4 signoff SIGNOFF_ARGS=--record``) first, then signoff-28 (``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``) and signoff-29 (``make signoff SIGNOFF_ARGS=--record``) beside them, each with ``JOBS=6``, and release-9 (``signoff run signoff/vxu_c.toml --release -j 6`` with a folder of its own) on the same clone once signoff-26's sign-off command had written its record.
Every whole sign-off now ends with the finer IR ranking and the sign-off command's checks at its worst shift (``make ir-fine``), and a derivative's with ``make digest-check``.

::

  signoff-26  SIGNOFF PASS vxu_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
              record
              figures: setup_slack_ns 0.11142, hold_slack_ns 0.005393, power_mw 48.336,
              cell_area_um2 4844.8, die_area_um2 14772, synth_cells 31961
              PASS  mutants  30 of 30, control 16 of 20 (survivors 92, 100, 103, 107)
              own checks: PASS, 7 checks (clock_tree: 274.7 ps, 41.2 ps at SS, held to 65)
              digest-check: DEF 1e57f483..., GDS 0e012a34... (runs/base.csv)
  signoff-27  SIGNOFF PASS vxu_t4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
              record
              figures: setup_slack_ns 0.14369, hold_slack_ns 0.006875, power_mw 48.305 (as signoff-21)
              digest-check: DEF 3e597759..., GDS 99ea3e75... (release 1.5's)
  signoff-28  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              base-check: vxu_1g1 base is release 1.4 (edcaf9c...): DEF 63412bad..., GDS 9491e8fe...
              PASS  frozen 7 of 7; power_mw 53.038, setup_slack_ns 0.075165 (release 1.4.1's)
  signoff-29  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: antenna,
              rebuilt, levels, faults, record
                fail power_mw: 48.388 (at most 45) [open: ...]
              base-check: vxu base is release 1.4 (edcaf9c...): DEF 384e2a4e..., GDS 70abda05...
              PASS  frozen 7 of 7
  release-9   SIGNOFF PASS vxu_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
              (report.json: verdict PASS, release true, nothing not run; lock 3 of 3; record 19 of 19)

``vxu_c``'s final DEF and GDS in the clone are the bytes of runs/base.csv, which the working checkout's signoff-25 had built from b1c1ea2, and ``vxu_t4``'s are release 1.5's; both grades rebuilt release 1.4's base from edcaf9c, matched its digests and the committed patches, and repeated release 1.4.1's figures.
The record runs wrote ``vxu_c``'s 17 figures to runs/signoff.csv and left every other configuration's figures as they were.
``flow/lef_compare.py --shorter`` on the clone's hand-off LEFs of signoff-26 and signoff-29 passes: 145 south, 145 north, 144 west and 2 supply pins, and the 11 west buses in the block's order.

==========================================  ===================  ===================  ===================  ===================
figure                                      ``vxu_c``            ``vxu_t4``           ``vxu_1g1``          ``vxu``
                                            (signoff-26)         (signoff-27)         (signoff-28)         (signoff-29)
==========================================  ===================  ===================  ===================  ===================
verdict                                     PASS; release-9      PASS                 PASS                 OPEN, power goal
                                            PASS                                                           alone
layout                                      its own (runs/       release 1.5's        release 1.4.1's      release 1.4.1's
                                            base.csv)
setup at SS, hold at FF                     +111.4 ps, +5.4 ps   +143.7 ps, +6.9 ps   +75.2 ps, +4.9 ps    +97.9 ps, +6.9 ps
power in the workload                       48.34 mW             48.31 mW             53.04 mW             48.39 mW
cell area                                   4,844.8 um2          4,868.0 um2          4,859.4 um2          4,852.5 um2
die area                                    14,772 um2           17,379 um2           17,379 um2           17,379 um2
mutants caught, control                     16 of 20             15 of 20             16 of 20             16 of 20
IR drop VDD / VSS, signed off               1.13% / 1.17%        0.84% / 1.03%        0.96% / 1.33%        0.88% / 1.22%
IR, 10 um ranking's worst (sign-off         VDD 1.80%            VSS 1.93%            VSS **2.22%**        VSS **2.03%**
command)                                    (21.02, 31.9)        (1.02, 30)           (1.02, 30)           (1.02, 30)
IR, 1 um ranking's worst (sign-off          VDD 1.91%            VSS **2.10%**        VSS **2.37%**        VSS **2.17%**
command)                                    (24.02, 31.9)        (1.02, 29.1)         (1.02, 34)           (1.02, 34)
==========================================  ===================  ===================  ===================  ===================

The mutation check of both two-thread grades catches 16 of 20 control mutants on the shared body at ``THREADS`` 2, where release 1.4.1's runs on the two-thread RTL of that release (signoff-19, signoff-20) caught 15; release 1.5's runs did not record the count.

The closing runs were repeated on a replaced machine from one clean clone of 96bc59c (release 1.6's flow and design files, with the tools' notes added), with build/ linked to an empty folder, the lock beside the clone and an empty environment apart from PATH: signoff-30 to signoff-33 (``make VARIANT=c``, ``VARIANT=t4``, ``GRADE=1g1`` and plain ``make signoff SIGNOFF_ARGS=--record``), all four side by side with ``JOBS=4``, in about 95 minutes, then release-10 (``signoff run signoff/vxu_c.toml --release -j 6``, a folder of its own).
Each gave the verdict, the figures, the digests and the IR table of its run above: SIGNOFF PASS for ``vxu_c``, ``vxu_t4`` and ``vxu_1g1``, OPEN on the power goal alone for ``vxu``, release-10 SIGNOFF PASS with release true (29 passed, record 19 of 19), and the same ``make`` exits (0 for ``vxu_c``; non-zero for the other three on the finer IR steps alone).
The four record runs left runs/signoff.csv byte for byte as signoff-26 to signoff-29 had written it, and the nine ``errors`` logs of signoff-30 hold the same nine INJECT lines.

Releases 1.4.2 and 1.5.1
------------------------

Releases 1.4.2 (both grades) and 1.5.1 (``vxu_t4``) are metal-only changes of the released layouts: the supply mesh of runs/mesh-1.rst, REVISION 0x00010402 and 0x01010501, and in both grades CLEAR on scan chain 8.
Their closing runs started from one clean clone of 33bce48, with build/ linked to an empty folder, the shared lock beside the clone and an empty environment apart from PATH and a HOME of its own: signoff-34 (``make GRADE=1g1 signoff SIGNOFF_ARGS=--record``), signoff-35 (``make signoff SIGNOFF_ARGS=--record``), signoff-36 (``make VARIANT=t4 signoff SIGNOFF_ARGS=--record``) and signoff-37 (``make VARIANT=c signoff SIGNOFF_ARGS=--record``), all four side by side with ``JOBS=4``, in about 75 minutes, and release-11 (``signoff run signoff/vxu_1g1.toml --release -j 4``) and release-12 (``signoff run signoff/vxu_t4.toml --release -j 4``) on the same clone, each with a folder of its own, once the record runs had written their figures.
Each ``make signoff`` exited 0.

::

  signoff-34  SIGNOFF PASS vxu_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              figures: setup_slack_ns 0.075535, hold_slack_ns 0.005072, power_mw 53.039
              PASS  frozen 3 of 3 (base_layers, pins, outline: 0 changes); nets_rerouted 10
              start-check: release 1.4.1 (a84f9ba...): DEF e8ce67d3..., GDS 7fe8979e...
              layer_diff: 10 nets with other routes (2 supply, 8 signal); 7 touched, 1 moved (bound 40);
              rules a to e PASS; self-test: 10 damaged DEFs refused
              compare-abstract: 436 of 436 pins, the abstract the start's byte for byte; 2 cases refused
              check-chains: chain 8 62 cells, 62 inversions; chains_spare_bypassed refused
              scan_shift: PASS, 9 chains, 5775 scan cells; owncheck_scan_spare_dropped refused
              own checks: PASS, 7 checks (clock_tree: 272.5 ps, 50.3 ps at SS); 262 hold cells
  signoff-35  SIGNOFF OPEN vxu (not signed off): 28 passed; open: goals; not applicable: antenna,
              rebuilt, levels, faults, record
                fail power_mw: 48.389 (at most 45) [open: ...]
              figures: setup_slack_ns 0.097955, hold_slack_ns 0.006755
              start-check: release 1.4.1 (a84f9ba...): DEF 2cf70cfe..., GDS 20b280a7...
              layer_diff: 7 touched, 1 moved; rules a to e PASS; self-test, compare-abstract,
              check-chains and the scan self-test as signoff-34
              own checks: PASS, 7 checks (clock_tree: 292.3 ps, 77.3 ps at SS); 388 hold cells
  signoff-36  SIGNOFF PASS vxu_t4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
              figures: setup_slack_ns 0.14374, hold_slack_ns 0.007191, power_mw 48.306
              start-check: release 1.5 (82e7ff6...): DEF 3e597759..., GDS 99ea3e75...
              layer_diff: 2 touched, 0 moved; rules a to e PASS; self-test as signoff-34
              compare-abstract: 438 of 438 pins, the abstract the start's byte for byte
              check-chains passes; the two spare cases not applicable (no spare on a chain)
              own checks: PASS, 7 checks (clock_tree: 268.0 ps, 28.7 ps at SS); 357 hold cells
  signoff-37  SIGNOFF PASS vxu_c: 28 passed, figures as signoff-26
              digest-check: DEF 1e57f483..., GDS 0e012a34... (runs/base.csv, release 1.6)
  release-11  SIGNOFF PASS vxu_1g1: 30 passed (report.json: verdict PASS, release true, nothing not
              run; lock 2 of 2, frozen 3 of 3, record 19 of 19)
  release-12  SIGNOFF PASS vxu_t4: 30 passed (the same)

The finer IR steps are now within 2% in every configuration, so no configuration's ``make signoff`` fails on them, and the sign-off command's IR checks give:

==========================================  ===================  ===================  ===================  ===================
static drop, sign-off command               ``vxu_1g1``          ``vxu``              ``vxu_t4``           ``vxu_c``
                                            (signoff-34)         (signoff-35)         (signoff-36)         (signoff-37)
==========================================  ===================  ===================  ===================  ===================
signed-off alignment, VDD / VSS             0.88% / 1.05%        0.75% / 0.96%        0.84% / 0.88%        1.13% / 1.17%
10 um ranking, worst three                  VSS 1.50% (1.02,     VSS 1.37% (1.02,     VSS 1.45% (1.02,     VDD 1.80% (21.02,
                                            28.1), VSS 1.49%     28.1), VSS 1.37%     28.1), VSS 1.41%     31.9), VDD 1.76%,
                                            (1.02, 0), VDD       (1.02, 0), VDD       (1.02, 30), VDD      VSS 1.69%
                                            1.38% (21.02, 20)    1.26% (21.02, 20)    1.26% (21.02, 8.1)
1 um ranking's worst                        VSS 1.61% (1.02,     VSS 1.47% (1.02,     VSS 1.48% (1.02,     VDD 1.90% (24.02,
                                            33.1)                33.1)                33.1)                31.9)
release 1.6's 1 um worst on the start       VSS 2.37% (1.02,     VSS 2.17% (1.02,     VSS 2.10% (1.02,     as above
                                            34)                  34)                  29.1)
==========================================  ===================  ===================  ===================  ===================

The three changed layouts' final DEF and GDS digests are now in runs/base.csv under releases 1.4.2 and 1.5.1 for the next change, and the working checkout had built the same 1.0 GHz DEF (1afd39b0...) before the clone did.
The record runs renewed the three changed configurations' rows of runs/signoff.csv and left ``vxu_c``'s as they were.
Not run for these releases: a repeat of the closing runs on a second machine.
