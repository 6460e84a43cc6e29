signoff-3 and signoff-4: SIGNOFF PASS at 1.0 GHz
================================================

Both are whole runs of ``signoff run signoff/vxu.toml -j 8 --record`` on layouts built by ``make layout`` at 8 threads.
signoff-3 is the layout of commit dd88a78 (the gated RTL, the denser mesh, the restored outline, the gate-aware scan order and the SRAM clocks ahead of the registers), whose ECO stage found nothing to repair.
signoff-4 is the same route after the ECO stage with a hold margin of 10 ps (commit 93a7edb, eco-1).
The testbench files changed in the working tree while signoff-4 ran (commit bd0ab23), after its bench check had passed, so its mutant figures may mix both benches; the closing run repeats everything from a clean checkout.

Lines from signoff-4::

  PASS  slack        36 of 36 items passed, 451 s
  PASS  ir           2 of 2 items passed, 1388 s
        drop/VDD 1.5587 % (at most 2), 10.9 mV at u_regfile.u_copy_c.u_sram_par.u_macro (155.66, 53.904)
        drop/VSS 1.3153 % (at most 2), 9.21 mV at u_regfile.u_copy_a.u_sram_lo.u_macro (102.22, 25.824)
  SIGNOFF PASS vxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============  ============
figure                         signoff-2     signoff-3     signoff-4
=============================  ============  ============  ============
verdict                        OPEN (IR)     PASS          PASS
setup at SS                    +75.6 ps      +72.4 ps      +72.4 ps
hold at FF                     +5.3 ps       +4.7 ps       +12.0 ps
IR drop VDD / VSS              2.92 / 3.08%  1.56 / 1.31%  1.56 / 1.32%
power                          65.8 mW       50.3 mW       50.4 mW
placed cells                   37,924        33,820        34,399
cell area                      5,663.5 um2   5,318.8 um2   5,365.8 um2
clk mean arrival at SS         272.1 ps      246.4 ps      246.4 ps
skew / port skew (sign-off)    37.5 / 17.4   24.0 / 8.8    24.0 / 8.8
DRC, LVS, routing              pass          pass          pass
coverage, lines / branches     99.6 / 99.2%  99.6 / 99.1%  99.6 / 99.1%
mutants caught                 29/30, 16/20  28/30, 15/20  28/30, 15/20
=============================  ============  ============  ============

The project's own checks passed on signoff-3's layout (``make own-checks``): scan shift through all nine chains, control outputs known after reset, insertion at most 280.1 ps and skew 48.5 ps at SS over every register and SRAM clock pin, SLVT 0.29%, the lowest macro at 3.295 mW, and 97.1% of the ``clk`` registers behind a clock gate.
signoff/pending is empty.

The worst setup path of both runs lies in the add pipe, as in trace-1, and the worst hold path of signoff-3 ran between registers of two clock gates' branches; the ECO's hold buffers moved the block's hold slack from +4.7 to +12.0 ps without touching setup.

Not checked here
----------------

The own checks were not rerun on signoff-4's layout; the closing run does that.
The timing models' check (``make check-views``) fails on one group, the APB inputs at SS (model 8.4 ps pessimistic against a 5 ps tolerance, with 5.4 ns of slack), which the integration notes list.
