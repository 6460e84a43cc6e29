collision-1: the SRAM model's collision flag, and three draws of the mutation check
===================================================================================

Cause
-----

The SRAM model flagged a read of the word written at the same edge by sampling ``wclk`` inside its read process.
Since gate-1 each port of every macro has its own clock gate, so ``rclk`` and ``wclk`` are two nets that rise in one time step, and whether ``wclk`` is already high when the read process runs depends on the order in which the simulator evaluates the two gates and the two processes.
gate-1 noted the race and left it unchecked.

A copy of the model that reported which port found each collision showed that in the simulator the read process ran first at every one of them in the twelve runs.
The earlier check still saw them (1,248 lines in ``dependent`` from both models), because both gate outputs had settled before either process ran, but nothing in the model made that so.
The same copy also showed that the design makes such reads as a matter of course (a reader whose RF cycle ends at its producer's retirement, which rule 1 of "Lousada-VXU specification, Ordering rules" sends to the working file), so the flag can never be an error.

Change
------

The model now keeps the time and address of each port's last edge.
Each process records its own edge before it compares with the other's, so the one that runs second always sees the pair.
A read that finds the write already recorded returns an unknown word, as before, and a write that finds the read already done marks that read's data unknown through a second time stamp, so that the read data keeps a single driver.
Either way the model prints one line naming the macro and the word.
Reads and writes are otherwise as before.
The model runs in the simulator, in Verilator for the sign-off command's bench, gate-level and mutation runs, and in Icarus. Yosys's own Verilog reader refuses ``realtime``, but no step of the flow reads the model with it.

``checks/sram_model_tb.sv`` drives the model alone.
With no gap between the clocks it raises one clock, waits ``#0`` so that the first port's process runs, and then raises the other, which fixes the process order.
``make check-sram-model`` runs it clean and ``make check-sram-model-selftest`` runs the two damaged benches in ``tests/cases/sram_model_*.sed``.
Both targets are in ``make ci``.

::

  sram_model: PASS, 7 reads as stored, 2 of them at an edge that also wrote
  tests/cases/sram_model_read_first.sed: refused: sram_model_tb.u_macro: word 6 read and written at the same edge, read data unknown at time 3500
  tests/cases/sram_model_write_first.sed: refused: sram_model_tb.u_macro: word 5 read and written at the same edge, read data unknown at time 4500

The same benches on the earlier model (``git show aa7cc16:tb/models/fakeregfile_64x64.v``, given as ``SRAM_MODEL``) show its miss.

=========================  ================================================  =============================================
bench                      earlier model                                     new model
=========================  ================================================  =============================================
clean                      FAIL: word 7, read 0.2 ns after its write edge,   PASS, 7 reads
                           unknown because ``wclk`` was still high
read process first         word 6 read as its old value, no flag             refused, word 6 reported and read unknown
write process first        word 5 read unknown, no message                   refused, word 5 reported and read unknown
=========================  ================================================  =============================================

Verilator gives the same results on all six.

Function checks
---------------

``make layout`` rebuilt synthesis and layout at 8 threads (ECO stage: hold +12.0 ps, 542 cells added).
``signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 --out build/signoff/function`` passed with the new model twice, first with the bench as committed and then with the new tests below.
Lines from the second run::

  PASS  bench        16 of 16 items passed, 179 s
  PASS  gatesim      24 of 24 items passed, 563 s
  PASS  mutants      2 of 2 items passed, 749 s
        all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

All twelve runs pass on the RTL, and on the synthesized and the final netlist from three random starts and from all ones.
Coverage is 99.563% of lines and 99.083% of branches.
In the simulator the twelve runs make 2,356 same-edge reads (1,707 through copy A, 450 through B and 199 through C), and all pass with four-state data.
The white-box checks pass, their self-test refuses its three mutants in 11, 5 and 12 runs as before, and the scan-shift and reset checks pass on the placed netlist with the new model.

Mutation draws
--------------

The default draw leaves the five survivors of the closing run (91, 98, 101, 105 and 108).
The draws of ``--seed 2`` and ``--seed 3`` left new ones, and seed 3 missed the bar over all modules.
Each one that a legal stimulus can reach was answered with a test written from "Lousada-VXU interface", and the design was not changed.

==============  ==================================  ==================================
draw            with the model alone                with the new tests
==============  ==================================  ==================================
default         30 of 30, 15 of 20                  30 of 30, 15 of 20
seed 2          28 of 30 (2 equivalent), 14 of 20   29 of 30 (2 equivalent), 18 of 20
seed 3          25 of 30 (FAIL, bar 26), 18 of 20   29 of 30, 20 of 20
==============  ==================================  ==================================

========  ===============================================================  =================================================
mutant    change                                                           answered by
========  ===============================================================  =================================================
2/25      target 7 also flips copy C for copies A and B                    ``repair``: the undamaged ports read cleanly first
2/95      reserved ADD and SUB read operand B                              ``repair``: reserved operations naming a damaged
3/4                                                                        register complete without a retry
2/96      an entry's operand origins reload at every operand stage         ``repair`` sweep: a LOAD follows the reader
3/95
3/15      entry 6's origin of operand B held at 1                          ``repair``: working-file parity sweep
2/99      entry 7's injected flag stuck at 1                               ``errors``: a load's retry discards the faulted
                                                                           addition from every entry
2/108     retirement parity not applied to a STORE                         ``errors``: the six retirement-parity faults take
3/93                                                                       each kind of operation in turn
3/2       a STORE's allocation clears entry 5's newest bit                 ``dependent``: a STORE or reserved operation
                                                                           names a register in flight, from every entry
3/16      the adder's fault never lands on bit 72                          ``errors``: the adder fault at all 128 bits,
                                                                           checker off, results compared exactly
2/19      the merged parity bit of byte 9 taken from copy A                argued
2/93      entry 5's staged checked flag stuck at 1                         white-box checks (stored-check kind)
2/98      entry 8's stored checked bit set before its check                white-box checks (stored-check kind)
3/22      entry 3's bypass of the add pipe's check removed                 argued, as mutant 108
========  ===============================================================  =================================================

The first column gives the draw and the mutant's number in it.
Mutant 2/19 changes only the parity bit that the repair merge takes for byte 9.
Every write puts one parity word into all three copies, and target 7 flips data bits only, so the three copies' parity bits never differ and the choice cannot show.
Mutant 3/22 removes the working file's bypass of a port 2 check for entry 3, which is used only when an add-pipe entry is staged in the cycle its check arrives, and by the argument for mutant 108 that never happens.
With either change applied to every byte or entry of a copy of the RTL, all twelve runs still pass with the white-box checks bound in.
The same change as 2/98 applied to every entry passes every run, and the white-box checks fail it in all twelve (``working-file entry 0: stored checked bit 1, its check has not arrived``).

The new tests add 44,210 cycles to ``errors`` (93,048 now) and 17,160 to ``repair`` (53,988), and the twelve runs take 10.9 s of Verilator time against 9.3 s.

Not checked
-----------

The flag compares exact times, which suits simulations without delays. A simulation with annotated delays would need a window.
The earlier model's miss was shown on the directed bench alone, since inside the design the simulator settled both gates before either process.
Only the adder's fault position was swept, and the other injection points still take one position per fault.
No draw beyond seed 3 was run, and no whole sign-off was run on this state.
