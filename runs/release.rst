signoff-5, release-1, signoff-6 and release-2: the closing runs and release 1.0
================================================================================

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

Left open
---------

``make ir-shifted`` reads 2.10% on VDD with the bumps moved by half a pitch, and ``make check-views`` fails one port group by 3.4 ps beyond its tolerance (integration notes).
