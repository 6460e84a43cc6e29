Lousada-VXU verification
========================

Lousada-VXU is checked at four levels.
A self-checking testbench runs the RTL against a reference model, two small Murphi models check the ordering rules, the sign-off command judges the RTL, the netlists and the layout, and a few checks of our own cover the targets that the sign-off command does not measure.
The ports and registers that all of them refer to are specified in "Lousada-VXU interface".

Testbench
---------

``tb/vxu_tb.sv`` drives the slice as the issue unit, the load-store unit and the APB master would, and compares every completion, store and register read with the reference model in ``tb/vxu_model.sv``.
The model was written from the specification, not from the RTL.
The bench has twelve runs, each selected by plusargs, and every run ends with ``BENCH PASS`` or reports its first error.
The same bench and model serve the four-thread derivative ``vxu_t4`` with the define ``VXU_THREADS=4`` and the shorter-outline derivative ``vxu_c`` with the define ``VXU_C`` (see the sections of each below). The table describes the runs at two threads.

=========================  ===========================================================================================
run                        what it exercises
=========================  ===========================================================================================
``random`` (seeds 1, 2)    random programs over both threads, with stalls, spurious restarts and load-data faults, the
                           programs of seeds 1 and 2 played one after the other in one run (``+programs=2``)
``dependent``              a producer and its consumer at every distance from 6 to 12 cycles on each operand port, and
                           a STORE or reserved operation naming the producer's register, with the producer in every
                           working-file entry
``loadstore``              loads and stores back to back, and stores of results at the minimum distance
``decimal``                the packed-decimal adder against worked results, invalid digits and signs included
``workload``               the sustained stream that measures throughput and gives the activity for power
``errors``                 every kind of checked error injected several times and counted exactly, with targets 2 to 5
                           in every working-file entry, then faults with every checker on and with a checker off, a
                           fault discarded by a load's retry from every entry, the adder fault at all 128 bits, and
                           target 6 behind an operation that fails another check (``inject_head``, below)
``repair``                 a damaged register-file copy, read and repaired through the retry, reserved operations
                           that name a damaged register, operands with bad parity from the working file, and
                           registers bad in two copies and good in the third
``restart``                ``issue_restart`` in the same cycle as the retry, in the next and much later
``reset_clk``              a ``clk`` reset in mid-traffic with an injection outstanding, and a reset in test mode
``reset_apb``              an APB reset in mid-traffic with every checker off, and access from the first cycle after it
``apb``                    reset values, unmapped addresses, byte lanes and writable bits of every register, and
                           REVISION read after either reset, inside a ``clk`` reset and after writes that it ignores
``clear``                  clearing snapshots (release 1.4.1), described below
=========================  ===========================================================================================

The ``workload`` run prints the figure ``ops_per_1000_cycles``, which must be 1000.
It also prints the steady window, over which the sign-off command takes power: 1,000 cycles from cycle 560 in both speed grades (560 to 1,560 ns at 1.0 GHz, 509 to 1,418 ns at 909 ps), so both grades' power is taken over the same cycles.
Until release 1.3 the window began 400 cycles after the program's start, which the resets' timing put at cycle 544 in the 1.0 GHz grade and 554 in the 1.1 GHz grade; the run now fails if the program starts later than 400 cycles before cycle 560.
On release 1.4's layouts the workload draws 48.34 mW at 1.0 GHz (signoff-16) and 53.69 mW at 1.1 GHz (signoff-15) over that window.
``make bench`` runs all twelve through the sign-off command, and ``make function`` adds the mutation runs.
The sign-off command allows twelve runs at most, so the error-injection sweep is part of ``errors`` rather than a run of its own, and one ``random`` run plays both seeds to make room for ``clear``.

SRAM model
----------

Every simulation of the design, those of the sign-off command included, takes the SRAM macro from ``tb/models/fakeregfile_64x64.v``.
A read of the word that the same edge writes is undefined in the macro, so the model returns an unknown word for it and prints a line that names the macro and the word.
Up to release 1.1 the design made such reads as a matter of course.
An operation whose RF cycle ends at the edge at which its producer retires read the SRAM at that edge, and rule 1 of "Lousada-VXU specification, Ordering rules" gave it the working file's word instead.
The twelve runs on that RTL made 2,356 such reads (1,707 through copy A, 450 through B and 199 through C, none in ``workload``), and every run passed with the unknown words in four states, so none of them was used.
From release 1.2 on a copy is read only when the lookup misses, so the design never makes such a read, and an assertion in ``vxu_sram_64x64`` fails any RTL run that does.
With the operand stage of release 1.1 and the assertion, eleven of the twelve runs fail on it (read-gating-1 in runs/).

Each port has its own clock gate, so at an edge that clocks both ports either port's process may run first.
The model keeps the time and address of each port's last edge, and each process records its own edge before it compares with the other's, so the process that runs second always flags the pair.
The earlier model sampled ``wclk`` at the read edge instead.
It missed the collision whenever the read's process ran before the write clock rose, and it flagged a read of a word written 0.2 ns earlier while ``wclk`` was still high.
Note that the flag compares exact times, which suits our simulations without delays. With annotated delays the two clocks of one edge arrive apart, and the flag would need a window.

``make check-sram-model`` runs ``checks/sram_model_tb.sv`` on the model alone.
The bench reads another word at two edges that also write, one with each port's process first, and reads one word 0.2 ns before one write of it and 0.2 ns after another, and every read must give the stored word.
``make check-sram-model-selftest`` applies the cases ``tests/cases/sram_model_*.sed``, which turn each of the two shared-edge reads onto the word being written.
It passes only when the model reports that word and the bench sees the read as unknown.
Both targets are part of ``make ci``.
With the earlier model the case whose read process runs first passed unreported (collision-1 in runs/).

Error injection
---------------

The ``errors`` run starts with one block for each kind of error that the checkers cover, injected through INJECT with the bench as APB master.
Each block writes CHECK_EN first.
A checker that can also see the kind's fault is turned off for the block, so that each fault is counted by exactly one checker.
The parity prediction is off during load faults, because a loaded byte keeps its parity bit through the permute pipe.
The retirement parity is off during the parity-prediction and decimal-sign sweeps, so that a fault that its own checker missed would retire and fail the comparison with the model.

For every injection the bench checks that ``retry_valid`` rises exactly once, that the retry rewinds to the faulty operation as the oldest not completed, and that this operation is transferred a second time only after ``issue_restart`` has been sampled, and then completes.
At the start and end of each block RETRIES and all seven ERRORS_n are read through a fresh snapshot and must equal the bench's own count exactly.
The block then stores every register written so far and reads each through all three copies at once with a PERM of itself, whose result is stored too.
Every completion and store is compared bit-exact with the reference model, so a copy left damaged shows as a retry that no injection explains, and a wrong word as a store mismatch.

The three operand-parity kinds use target 7.
It inverts one bit of a freshly loaded register in copy A, B or C at its retirement, and the next read through that copy's operand port (A or B of an ADD or SUB, C of a PERM, SHIFT or ROTATE) fails its parity check and repairs the register.
Load faults are taken by the next LOAD behind up to five operations that do not pass the load point, and retirement-parity faults by the next operation that writes a register or stores, behind up to four reserved operations that do neither.
The six retirement-parity faults take a MOVE, a LOAD, a STORE, a SUB, a DSUB and a PERM in turn.
The check-stage kinds sweep all 16 working-file entries as before.
Bytes, bits, threads and registers are drawn from the run's seed.

The run ends with ``inject_head`` (``+test=inject_head`` runs it alone), in which the first operation to reach the head after target 6 is armed fails another check.
In twelve trials a LOAD whose data cycle has ``load_valid`` low and a MOVE behind it must give two retries, the load checker's and then checker 6's on the reissued LOAD, with ERRORS_6 counting one, INJECT reading ARM 1 and DONE 0 while the first restart is held back and DONE 1 only after the second retry.
In three more, a register is written with one bad ``load_parity`` bit while checkers 1, 2 and 6 are off, and a MOVE of it under CHECK_EN 0x7E is retried by the parity prediction up to a retry limit of 1, 2 or 3, after which the bench, as the core, rewrites the register with a LOAD, which must take the fault and be retried by checker 6.
On the RTL before releases 1.4.3, 1.5.2 and 1.6.1 both parts fail (DONE after the first retry, ERRORS_6 unchanged).

At the end the run prints one line per kind, such as::

  INJECT kind=decimal_sign target=5 checker=5 injections=16 retries=16 counter=16 compare=pass

Here ``retries`` counts the ``retry_valid`` pulses seen during the block, ``counter`` is the increase of the kind's ERRORS_n read through APB, and ``compare`` is ``pass`` when the block reported no error.
The table is taken from the release run release-3 (``signoff run signoff/vxu.toml --release`` on a clean checkout of commit 2f98001), whose RTL run and eight gate-level runs of ``errors`` (the synthesized and the final netlist, each from three random starts and from all ones) printed the same nine lines, as release-1 and release-2 had before the sweeps below were added.

==================  ===============  ========  ==========  ============  =======  =======
kind                target           CHECK_EN  injections  retries seen  counter  compare
==================  ===============  ========  ==========  ============  =======  =======
operand, copy A     7, copy 0        0x7F      4           4             4 (0)    pass
operand, copy B     7, copy 1        0x7F      4           4             4 (0)    pass
operand, copy C     7, copy 2        0x7F      4           4             4 (0)    pass
load parity         1                0x7B      6           6             6 (1)    pass
parity prediction   2                0x3F      16          16            16 (2)   pass
binary residue      3                0x7F      16          16            16 (3)   pass
decimal residue     4                0x7F      16          16            16 (4)   pass
decimal sign        5                0x3F      16          16            16 (5)   pass
retirement parity   6                0x7F      6           6             6 (6)    pass
==================  ===============  ========  ==========  ============  =======  =======

The counter column gives the increase and, in parentheses, the ERRORS_n that holds it.
After the blocks the run keeps its earlier cases, which are a fault at every target 0 to 6 with every checker on, a faulted addition discarded by an older load's retry and faulted again, and faults retired with their checker off.
The discarding load takes each of the 16 working-file entries in turn, and with the binary residue off the adder fault is injected at each of the 128 bits, where the stored result shows exactly which bit was inverted.
The whole run takes 93,048 cycles and 131 retries, and about 4.7 s of simulation.
The gate-level runs take about 1.5 times as long as before the blocks were added.

Clearing snapshots
------------------

From release 1.4.1 a write of SNAPSHOT with bits 0 and 2 set requests a clearing snapshot, which copies the counters and restarts them at the same ``clk`` edge.
The ``clear`` run checks it against the bench's own count of retries, since the reference model holds only the architected state.
Wherever only load faults occur, CHECK_EN is 0x3B, so that each load fault adds exactly one to RETRIES and one to ERRORS_1.

===================  ================================================================================================
part                 what must hold
===================  ================================================================================================
every counter        Two load faults, one fault at each of targets 2 to 6 and two uncorrectable repairs (of three and
                     two retries) bring RETRIES to 12, ERRORS_0 and UNCORRECTABLE to 5, ERRORS_1 to 2 and ERRORS_2 to
                     ERRORS_6 to 1. A clearing snapshot copies exactly these and the second repair's
                     UNCORRECTABLE_LAST. Every counter then reads 0 and UNCORRECTABLE_LAST keeps its value.
clearing edge        A load fault is moved across the clearing edge and counted exactly once, in the copy or in the
                     restarted counter, also in the step whose retry is counted at the clearing edge itself.
BUSY                 A clearing request while a plain one is BUSY clears nothing. A plain request while a clearing
                     one is BUSY leaves the clear in place. SNAPSHOT reads 0x1 right after a clearing request.
bit 2 alone          Writes of 0x4 and 0xFFFFFFFE request nothing. VALID stays set, the old copy stays, and nothing
                     is cleared.
APB reset            A clearing request whose setup phase starts after ``apb_presetn`` fell is withdrawn before the
                     ``clk`` side sees it, and the counts survive.
``clk`` reset        The reset clears every counter and UNCORRECTABLE_LAST. A clearing request inside the reset
                     completes without an error, SNAPSHOT reads 0 then and after the reset, and the counters count
                     on from zero.
random traffic       Clearing snapshots at random moments of a 2,000-operation random program, with a fault on a
                     quarter of its LOADs, are read in full. Their copies must add up to the retries and load faults
                     that the bench saw, and every other counter to zero.
===================  ================================================================================================

The edge at which the ``clk`` side copies the counters cannot be seen at the ports, so the run finds it.
Each step requests a clearing snapshot at an ``apb_pclk`` edge and issues a faulty LOAD a set number of ``clk`` cycles later, then reads the copy and, once the retry is over, the restarted counters through a plain snapshot.
The LOAD moves in steps of eight cycles until its retry misses the copy, and then one cycle at a time over the last eight.
The first step that misses the copy is the one whose retry is counted at the clearing edge, and there the counter must read 1.
At 1 GHz this is the LOAD issued 43 cycles after the request's ``apb_pclk`` edge.
At 909 ps the two clocks drift against each other from step to step, so the step found there (48 cycles) is on the edge only as nearly as that drift allows.
A copy of the RTL in which the clearing edge drops its own event fails this step alone, while the random traffic, whose retries seldom fall on a clearing edge, passes on it.

A counter saturates only after 65,535 retries.
The cheapest legal way we found is one LOAD whose data fails on every attempt, with ``issue_restart`` in the ``retry_valid`` cycle, which takes about ten cycles a retry.
With ``+saturate`` the run adds 65,537 such retries and checks that RETRIES and ERRORS_1 read 0xFFFF, that a clearing snapshot copies 0xFFFF and restarts both at 0, and that they count again.
That part takes 675,000 cycles, 9 s in the simulator and about a minute in the sign-off command's build, so it stays out of the sign-off runs, which therefore never saturate a counter.
The whole run takes about 19,000 cycles without it.

Review bench for the clearing snapshot
--------------------------------------

``tests/vxu_clear_review_tb.sv`` is the review's own bench for release 1.4.1's clearing snapshot, with the directed tests of review rows C1 to C12 (power-up, the copy edge, saturation, BUSY, back-to-back requests, both resets, CLEAR's crossing and REVISION).
``make review-clear`` runs it and passes only while exactly the tests in ``tests/vxu_clear_review.misses`` fail.
That list holds ``short_clk_reset`` (row C4), a clk reset of three cycles that the APB side does not see, which release 1.4 shows as well and the interface does not rule out.
``make review-clear-selftest`` runs the bench on ten damaged copies of ``vxu_apb.v`` and on the release 1.4 RTL, and each must fail the tests that its case names; all eleven do.

The bench selects its top as the testbench does, from the defines that the bench of the variant's design file sets.
Without them it takes ``vxu``, ``VXU_THREADS=4`` takes ``vxu_t4`` with its two-bit thread ports and REVISION 0x01010502, and ``VXU_C`` takes ``vxu_c``.
``make VARIANT=t4 review-clear`` and ``make VARIANT=c review-clear`` build the file list in ``build/t4/review`` or ``build/c/review`` from the block's list, with the design file's include folders, defines, macro model and RTL in place of the block's and its bench defines ahead of them.
A derivative whose bench sets no define stops the target, and the list names no ``vxu`` that the bench could fall back to.
REVISION is the one expectation that depends on the top, since the bench keeps the issue port idle and reads only SNAPSHOT, the counters and REVISION, none of which has a thread field.

Release 1.4 has no four-thread top, and its register file is built on 64-word macros, so on ``vxu_t4`` the self-test reports its ``release_1.4`` case as not applicable and runs the other ten.
That case is the only one that fails ``revision``, so we ran the bench by hand on a copy of ``vxu_t4`` whose REVISION reads variant 0 (0x00010500), and ``revision`` failed beside the listed miss.

==========  ==========  ==========  ===============  ===========================  ===================
top         checks      tests       listed miss      self-test cases refused      time, bench and
            passing     passing                                                   self-test
==========  ==========  ==========  ===============  ===========================  ===================
``vxu``     73 of 74    14 of 15    short_clk_reset  11 of 11                     3.3 s, 17.3 s
``vxu_t4``  73 of 74    14 of 15    short_clk_reset  10 of 10, release_1.4 not    3.9 s, 15.6 s
                                                     applicable
``vxu_c``   73 of 74    14 of 15    short_clk_reset  11 of 11                     4.3 s, 17.9 s
==========  ==========  ==========  ===============  ===========================  ===================

The times are those of the two make targets on two cores of a shared machine.
With the variants' selection in place, ``vxu``'s and ``vxu_c``'s logs (the bench's and every self-test case's) are the same byte for byte as before.

Mutants
-------

The mutation check draws 30 mutants over all modules and 20 more in control logic.
On the RTL with clock gating the bench catches 30 of the 30 and 15 of the 20, against bars of 26 and 14, in the release runs release-2 and release-3 (the first closing run, before the repair sweep below, caught 28 and 15).
On the RTL of release 1.2, with the gated SRAM reads, the default draw gives the same 30 of 30 and 15 of 20 (signoff-8), and its survivors are the same five under the numbers 91, 99, 102, 106 and 109 (109 is the tag compare that was 108).
The draw holds two mutants of the new read enables, the lookup's miss inverted (14) and the repair term inverted (96), and the bench catches both.
Mutant 10 of this draw, the write clock of one macro inverted, is caught by the ``loadstore`` run, where the same change in an earlier draw survived (mutant 9 below).
Coverage in the same run is 99.6% of lines and 99.1% of branches.
The errors run sweeps faults of targets 2 to 5 over all 16 working-file entries and the reset runs pulse each reset in test mode, which killed the earlier survivors on an entry's injected flag, on an entry's check port and on both reset bypasses.
Mutant 94 (in ``vxu_retire``, the synchronized ``clk`` reset left out of the retirement decision) was caught by ``reset_clk`` only when a random retirement fell in the first cycle of a reset, and the run now ends with a sweep of 24 resets that places the reset's first edge at every cycle from the issue to the retirement of a LOAD, an addition, a PERM and a STORE in each thread, checks that the ports stay quiet and reads each destination register back after the release, which fails the mutant at 1.0 ns and at 909 ps.

In the draw on the RTL before clock gating (commit a30d390), five survivors remained, and none of them changes a port under legal stimulus.
The draw on the gated RTL gives the same kinds under other numbers (98, 91 and 101, 105), which the white-box checks below catch as well.

========  =======  =================================================================================
mutant    draw     change
========  =======  =================================================================================
9         all      write clock of the high SRAM of copy B inverted
99        control  entry 9's stored checked bit left clear when its check arrives
91, 102   control  load condition of the stored check errors inverted, in entries 13 and 15
106       control  checked flag staged into the retirement register stuck at 1
========  =======  =================================================================================

With the write clock inverted the word is written half a cycle early.
That differs only for a read of the same word at the same edge, and the working file serves every such read, so no test at the ports or inside the design can show it.
It stays listed here with this argument.

The other four concern state that only the retirement stage reads, and the stage's timing hides them.
An entry is written at the end of cycle W and is staged into the retirement register at the end of W + 1, or when an older entry ahead of it retires.
Its check result reaches the check ports in W + 2.
Every entry is therefore staged no later than the cycle in which its check arrives, and the retirement decision takes the result from the check ports, so the stored checked bit and the stored check errors are never read.
A staged flag forced to 1 only anticipates the check that arrives at the next edge, where the decision is the same.

White-box checks
~~~~~~~~~~~~~~~~

``tb/vxu_whitebox.sv`` asserts what the working-file table of the specification says about this state.
Its checkers are bound into ``vxu_wfile`` and ``vxu_retire`` and read their registers by hierarchical name.

==========  ==========================================================================================
mutants     assertion
==========  ==========================================================================================
(99)        an allocated entry's stored checked bit is clear until its check arrives and set after it
91, 102     an allocated entry's stored check errors are none until its check arrives, and afterwards
            equal the errors that the check delivered
99, 106     while an entry is staged, the retirement register's checked flag equals the entry's stored
            checked bit
none        a staged entry whose flag is clear receives its check at the next edge, which is the timing
            argument above
==========  ==========================================================================================

An entry is usually freed at the edge at which its check arrives, so the first assertion seldom sees entry 9 with its check in. Mutant 99 is found by the third.

We applied the four mutants by hand to a copy of the RTL in ``build/mutants/``, where a plusarg selects one at a time, and ran all twelve runs on each, with and without the checks.
Without them every run passed on every mutant, as in the mutation check.
With them every run passed on the unchanged RTL, and each mutant failed.

========  ============================================  ==============================================================
mutant    runs that failed                              first failure (run, time)
========  ============================================  ==============================================================
99        all but ``apb`` (11 of 12)                    ``decimal``, 133 ns: retirement register: checked flag 1 for
                                                        entry 9, whose stored checked bit is 0
91        ``errors``, ``random`` seed 1                 ``errors``, 14,363 ns: working-file entry 13: stored check
                                                        errors 0000, its check gave 0001
102       ``errors``, ``random`` seed 2, ``restart``    ``errors``, 14,974 ns: working-file entry 15: stored check
                                                        errors 0000, its check gave 0001
106       all 12                                        every run but ``apb`` at 107 ns: retirement register: checked
                                                        flag 1 for entry 0, whose stored checked bit is 0
========  ============================================  ==============================================================

The checks do not count in the sign-off command.
Its design check refuses a bench that reaches inside the design, and with the file among the bench's files in ``design.json`` it failed ``bench/inside`` on the two bind lines.
Its mutation runs also simulate a flattened copy of the mutated RTL, in which neither module exists.
The file is therefore kept out of the sign-off bench, and the mutation counts above are those of the bench alone.
``make check-whitebox`` runs the twelve runs on the RTL with the checks bound in, in the simulator, and is part of ``make ci`` and of the own checks.
``make check-whitebox-selftest`` applies three of these mutants from ``tests/cases/whitebox_*.sed`` to a copy of the RTL, in every entry at once (the stored checked bit left clear, the stored errors' load condition inverted, and the staged flag stuck at 1), and passes only if the check refuses each; it failed 11, 5 and 12 of the twelve runs respectively.
The design is not changed to remove a mutant. The stored check bits guard a case that the pipe latencies rule out today, and stay in the design because a change of either pipe's length would bring the case back.

Survivors of the first closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check of the first closing run (signoff-5 and release-1) drew three survivors beyond the stored-check kind.

========  ============================  ================================================================
mutant    place                         change
========  ============================  ================================================================
4         ``vxu_wfile``, entry 13       bit 0 of the stored source registers stuck at 1
29        ``vxu_wfile``, entry 15       bit 4 of the stored source registers inverted
108       ``vxu_retire``                tag compare of check port 2 stuck at 1
========  ============================  ================================================================

The stored source registers are read only by the register repair, and the ``repair`` run used to damage only four registers, in whichever entries their readers happened to take.
It now ends with a sweep that repairs a register through each operand port in each of the 16 working-file entries.
Each of these 48 cases is run twice, first with a random register number and then with its complement, so that every bit of every source field takes both values.
Fillers of the other thread move the reading operation to its entry.
When the wrong register is repaired, the damaged copy stays and the reissue fails again.
The bench then sees a retry that no injection explains, three transfers of the faulty operation, and RETRIES and ERRORS_0 one too high.
The sweep adds 96 repairs and about 33,000 cycles, and the run now takes about 2.2 s of simulation.

We applied 4 and 29 by hand to a copy of the RTL under ``build/``, with a plusarg selecting one at a time, and ran the ``repair`` and ``errors`` runs on each.
Both failed the ``repair`` run and passed ``errors``.

========  ==================================================================================================
mutant    first failure in ``repair``
========  ==================================================================================================
4         cycle 30,972: ``retry_valid`` without a fault, when the read of r4 through port A, placed in entry 13,
          was reissued
29        cycle 34,715: ``retry_valid`` without a fault, when the read of r27 through port A, placed in entry
          15, was reissued
========  ==================================================================================================

Mutant 108 is not caught, and we found no legal stimulus that can catch it.
An entry retires no later than 8 cycles after its issue.
Its check arrives in cycle 7 (permute pipe) or 8 (add pipe), and the entry ahead of it, issued at least a cycle earlier, has retired by the cycle before under the same bound.
An add-pipe operation is staged at the end of cycle 7, so when its check arrives on port 2 the entry ahead of it has retired and its own entry is staged.
The tag compare is therefore true whenever it is used.
A probe in the mutated copy that reports a port 2 check arriving while another entry is staged never fired in any of the twelve runs.
This includes a trial case of a decimal addition, a permute operation and a faulted addition issued back to back, in which the permute operation retires one cycle before the addition's check arrives.
That case did not catch the mutant and was not kept.
Like the stored-check mutants above, it cannot be seen at the ports. The proof below for the same change in later draws, the check-port-2 tag compare stuck at 1, makes the argument exact.

With the sweep in place, ``signoff run signoff/vxu.toml --only coverage,mutants --out build/signoff/mutants -j 3`` catches 30 of the 30 mutants over all modules and 15 of the 20 in control logic, against bars of 26 and 14.
Mutants 4 and 29 are caught by the ``repair`` run.
The five survivors are 108 and four of the stored-check kind described above (91 and 101 on the stored check errors of entries 13 and 15, 98 on entry 9's stored checked bit and 105 on the staged checked flag).
Coverage in the same run is 99.6% of lines and 99.1% of branches.

Survivors of other draws
~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check draws other mutants with ``--seed``.
On the bench of the closing run, draws 2 and 3 left 13 survivors of ten kinds beyond the stored-check kind, and draw 3 missed the bar over all modules with 25 of 30 (collision-1 in runs/).
The bench now has a test for each kind that legal stimulus reaches.

* The ``repair`` run reads a damaged register through the two undamaged ports before the damaged one, so an injection that also reaches another copy shows as a retry.
* It damages each copy in turn under reserved operations whose source fields all name the damaged register. They complete without a retry, because a reserved operation reads no operand.
* A LOAD follows each reader of the repair sweep and passes the operand stage before the reader's retry, so the reader's entry must keep its own operand origins.
* The working-file parity sweep gives a reader an operand with bad parity from the working file, in each entry and through each port.
  The word comes from a LOAD whose fault no enabled checker sees (load, parity prediction and retirement parity are off), so the register file holds it in every copy too.
  The first retry must not repair, and the reissue, which reads the register file, repairs the register as uncorrectable.
  At a retry limit of two the bench abandons the reader and rewrites the register, and UNCORRECTABLE must count exactly one repair for each of the 48 cases.
* The ``errors`` run discards a faulted addition from every entry, takes a STORE among its retirement-parity faults and sweeps the adder fault over all 128 bits, as described under Error injection.
* The ``dependent`` run follows a producer in each entry with a STORE or a reserved operation whose destination field names the producer's register, and a reader at the minimum distance must still find the producer in the working file.

Four survivors remain in these draws.
Two are of the stored-check kind above (entry 5's staged checked flag stuck at 1, and entry 8's stored checked bit set before its check arrives), and the white-box checks catch that kind.
The other two cannot be reached.

========  ==========================================================================================
mutant    change
========  ==========================================================================================
2/19      the parity bit that the repair merge takes for byte 9 always from copy A
3/22      entry 3's bypass of a port 2 check in the cycle it arrives removed
========  ==========================================================================================

The first number is the draw.
Every register-file write, a repair's included, puts one parity word into all three copies, and target 7 inverts data bits only.
The copies' parity bits therefore never differ, and the merge's choice of parity bit cannot show.
The working file passes a check on to the retirement stage in the cycle it arrives, for an entry that is staged at that edge.
An add-pipe entry is staged by the end of cycle 7 and its check arrives in cycle 8 (the argument for mutant 108), so a port 2 check always reaches its entry through the retirement stage's own tag compare.
With either change applied to every byte or entry of a copy of the RTL, all twelve runs pass with the white-box checks bound in.

With the new tests the default draw catches 30 of 30 and 15 of 20, draw 2 catches 29 of 30 (two more are proved equivalent) and 18 of 20, and draw 3 catches 29 of 30 and 20 of 20.

Faults outside the draw
~~~~~~~~~~~~~~~~~~~~~~~

The mutation check's draw never held a fault in the repair merge's choice among copies, and the merge taking copy B's byte when copy B's byte is bad (the ``good_b`` condition in ``vxu_retire`` inverted) passed every run.
Every repair in the bench damaged one copy, where the two good copies hold the same byte, or all three with the same bit, where the merge takes copy A in any case.

The ``repair`` run now ends with six repairs of a register that is bad in two copies and good in the third, each copy good twice.
The LOAD's word arrives with one byte's data bit inverted (three cases) or its parity bit inverted (three cases), and with checkers 1, 2 and 6 off every copy takes it.
A target 7 fault on the same retirement inverts bit (byte, bit) in one copy, which makes that copy's byte good again, as the loaded word or as the word with that bit inverted.
A reader through one of the bad copies must see exactly one retry and the store of the register must give the good copy's word, and UNCORRECTABLE must not move.
With the fault the merge takes a bad byte that it does not count as uncorrectable, and the reissue fails again, so the run reports ``retry_valid without a fault`` and then a retry loop at the first case in which copy B or C is the good one.
The cases add about 2,300 cycles to the run (56,388 cycles in the block, from 54,078).

``make check-bench-mutants`` applies each ``tests/cases/bench_*.sed`` to a copy of the RTL and passes only if the run that the case names passes on the RTL and fails with the fault.
It is part of ``make ci`` for ``vxu``, ``vxu_t4`` and ``vxu_c``, and refuses the case on all four configurations.
On the bench before the new cases it reports the case not refused.
The default draw is unchanged by them: 30 of 30 and 16 of 20, with the same four survivors, and coverage of 100% of lines and 99.55% of branches (``make function`` on commit a90d831).

Proof for the check-port-2 tag compare stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw on the RTL of commit 08f7b13 gives the same 30 of 30 and 15 of 20, with the survivors 91, 99, 102, 106 and 109.
Mutant 109 is ``rtl/vxu_retire.v:173: 'check2_tag == tag_q' stuck at 1``, which turns ``check2_hit`` into ``check2_valid``.
The draw was run without the ``apb`` run, which at that commit still expects address 0x038 to be unmapped and fails on the REVISION register.
The derivative's default draw holds the same change under the same number, at line 175 of the shared body's ``vxu_retire.v`` (see Four-thread derivative), while the block's draw on the shared body holds none.

The mutation changes the design only in a cycle in which ``check2_valid`` is high and ``check2_tag`` differs from ``tag_q``.
``make formal`` proves that no such cycle follows a reset, whatever the inputs, in the two-thread block ``vxu`` and in the four-thread derivative ``vxu_t4``.
In every state that either slice can reach, the stuck compare therefore gives what the real one gives, and the mutated slice passes through the same states and drives the same outputs as the original.
The check-port-2 tag compare stuck at 1 is proved unreachable at both thread counts.
The mutation check still counts it as a survivor, because its own proof leaves a mutant undecided after about a minute.

The proof runs SymbiYosys with k-induction (Yices) on the whole slice as Yosys reads it, from the files in ``formal/``.
The top holds ``rst_n`` low for the first three edges, which the synchronizer needs, and leaves every input free after that, further resets, ``scan_en`` and ``scan_mode`` included.
The issue unit is not held to the dependent-issue rule either.
The check results, the retirement parity, the repair's choice, the APB block's settings and the SRAM read data are left free too, so the proof holds whatever the data and whichever checks fail.
The kit's clock gate is a latch and an AND, and a register behind it takes the gate's enable at the rising edge of ``clk``, so each gated register is read as a register with that enable on ``clk``.
The RTL's own assertions are dropped, because the one on the dependent-issue rule holds only for an issue unit that keeps the rule.

The formal top instantiates the top that the configuration's design file names, with ``issue_thread`` as wide as the configuration's thread field (the defines ``VXU_TOP`` and ``VXU_THREAD_BITS``, which the own checks' benches take as well).
The derivative's register-file macros are black boxes of 128 words.
Note that the frontend connects a narrower ``issue_thread`` to the slice without a warning and ties the upper thread bit to 0, which would prove the derivative on two of its four threads.
The preparation therefore stops when the two widths differ, and it stopped with "thread widths differ" when ``vxu_t4`` was given one thread bit.

The target alone is not inductive.
``formal/pipeline_ages.sv`` gives each entry's operation its age in cycles since its issue transfer and asserts 36 invariants alongside the target.
Every allocated entry is at most 8 cycles old and older than the entry behind it, and its written and checked bits and the one pipe stage that holds it follow from its age.
None of the invariants names a thread, and the pipe latencies, the 16 working-file entries and the 4-bit tags are the same in both configurations.
The same lemmas therefore close the four-thread proof, by the same two-step induction.
This makes the timing argument for mutant 108 exact. An addition's check reaches port 2 in cycle 8, when every older entry has retired and its own entry is staged.

Each of the six runs is made for each configuration, in ``build/formal/`` and ``build/t4/formal/``, and gives the same result in both.

==========================  ========================================  ==========================================================
run                         design                                    result in ``vxu`` and ``vxu_t4``
==========================  ========================================  ==========================================================
``check2``                  RTL as committed                          proved by two-step induction
``check2_compare_stuck``    RTL with the check-port-2 tag compare     proved by two-step induction
                            stuck at 1 (mutant 109)
``check2_cover``            RTL as committed                          all three covers reached in cycle 11 (a port 2 check for
                                                                      the staged entry, checks on both ports in one cycle, and
                                                                      a port 2 check for a staged entry of the highest thread,
                                                                      1 or 3)
``check2_no_reset``         no power-up reset                         fails in cycle 0, in a state with a port 2 check for an
                                                                      entry that is not staged
``check2_early_check``      the add pipe's check one cycle early,     fails in cycle 11, where the second of two additions
                            judged only while an entry is staged      issued back to back has its check arrive while the first
                                                                      is staged and retiring
``check2_stage_gate``       the gate of the retirement register's     fails in cycle 11, where a lone addition is staged with
                            tag open only when the next entry is      the gate closed and its tag not loaded
                            written
==========================  ========================================  ==========================================================

In each configuration the first three must pass and the last three must break the target assertion.
A proof left undecided fails, and so does every run that reaches SymbiYosys's time-out of 600 s.
``make formal`` runs the block's six and then the derivative's six, each set with ``-k`` so that a failed run does not stop the others, and fails if any run failed.
It is part of ``make ci``, and ``make VARIANT=t4 formal`` runs the derivative's six alone.
The early check reaches the case that the mutation would act on, since the stuck compare would take the second addition's errors into the first one's decision, and a fault in the second would flush the first instead of retiring it.
The stage gate shows that the gated registers keep their enables in the proof, because a model that clocked them in every cycle would load the tag anyway.
The third cover shows that the derivative's proof reaches thread 3. With the formal top's thread bit 1 tied to 0 in a scratch copy, both proofs still passed, the cover run failed on that cover alone, and ``make formal`` ran all twelve runs and failed.
The preparation stops when a wire to be left free is missing or a register is left on a gated clock, and both stops were seen on a damaged copy of its script.
The proof covers the RTL only, and the netlists are held to it by the equivalence checks.

The times below are SymbiYosys's wall-clock seconds for each run, as ``make formal`` prints them, and the whole set with the preparation, measured one configuration at a time from an empty build folder.

==========================  ==========  ============
run                         ``vxu``     ``vxu_t4``
==========================  ==========  ============
``check2``                  9 s         8 s
``check2_compare_stuck``    8 s         10 s
``check2_cover``            8 s         8 s
``check2_no_reset``         1 s         1 s
``check2_early_check``      5 s         5 s
``check2_stage_gate``       5 s         4 s
all six with preparation    65 s        66 s
==========================  ==========  ============

``make formal`` took 2 minutes 3 seconds for both in the work tree and 2 minutes 17 seconds on a fresh clone, and single runs vary by 2 to 3 s between repeats.
``make VARIANT=c formal`` runs the same six on the shorter-outline derivative ``vxu_c`` (the block's body at two threads) with the same results in 63 s, and is not part of ``make formal``.

We also ran the four-thread proof itself (``make VARIANT=t4 formal-check2``, with its lemmas) on two copies of the RTL with the failing variants' changes.
Both failed as undecided, since the base case of two steps holds and the counterexamples need 11 cycles.

======================  ==============================================================================
RTL                     four-thread proof
======================  ==============================================================================
early check             the induction step breaks the target assertion
stage gate              the induction step breaks the lemma that a staged entry is the written head
                        entry and carries its tag
======================  ==============================================================================

Four-thread derivative
----------------------

The derivative ``vxu_t4`` (release 1.5, "Four-thread derivative" in the specification) is verified by the same bench, reference model and twelve runs as the block.
The define ``VXU_THREADS`` selects the variant.
Unset or 2, the bench instantiates ``vxu`` as ``dut``, and 4, which the bench of ``design_t4.json`` defines (``"defines": ["VXU_THREADS=4"]``), instantiates ``vxu_t4``; any other count names no top and stops the build.
The reference model holds ``THREADS`` threads of 32 registers, and every thread field of the bench (the issue and completion ports, the dependency tables and the issue-rule history) is one or two bits wide to match.
No parameter is overridden and nothing inside the design is read, so the sign-off command's design and bench checks pass for both configurations.

At two threads the bench draws exactly the programs that it drew before.
Every new random draw and every new case is made only at four threads, and a directed case that named thread 0 or 1 names thread ``t + THREADS - 2``, which is the same thread at two threads.
The sign-off run on ``signoff/vxu.toml`` (``build/so-vxu``, on the shared body of RTL) printed the same lines in all twelve runs as the bench before the change did on release 1.4.1's RTL (as the sign-off command builds the bench), and in the project's RTL simulator (``tools/sim_bench.sh``) the bench before and after the change print the same lines on the shared body.

Threads 0 and 2, and 1 and 3, differ in bit 1 alone, which is the one new case for the working-file lookup, the repair address and UNCORRECTABLE_LAST.
The bench calls them partners: the partner of thread *t* is *t* XOR 2 at four threads and the other thread at two.

What each run does at four threads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========================================================================================
run                        at four threads
=========================  ===========================================================================================
``random`` (seeds 1, 2)    Threads drawn from all four. After an operation that writes a register, the next one is
                           issued in its partner thread with a chance of 40%. One of its used operands then reads the
                           register just written (mostly one cycle later, with the write in flight), and with a chance
                           of 30% it writes that register too. The run prints the pairs and fails below 100 reads a
                           program: 1,165 reads and 437 writes in the sign-off run.
``dependent``              Producer and consumer races in all four threads; the "same register number" and "thread
                           separation" cases take the partner thread; and the partner lookup cases below (360 reads).
``loadstore``              Loads and stores in turn over the four threads, minimum-distance stores and the three kinds
                           of load fault in each thread (12 faults instead of 6).
``decimal``                The groups of eight worked cases rotate over the four threads.
``workload``               Independent operations from threads 0, 1, 2 and 3 in turn. They read r0 to r7 of each thread
                           (32 source words, as the two-thread stream reads r0 to r15 of two), so the same 32 LOADs
                           lead the stream and it starts at the same cycle. ``FIGURE ops_per_1000_cycles 1000`` over
                           the steady window of 560 to 1,560 ns, as at two threads.
``errors``                 Faulty operations and fillers drawn over four threads, the directed faults at targets 0 to 6
                           in threads 2 and 3, and in the discard sweep the faulted addition writes the register of the
                           discarding LOAD in the LOAD's partner thread. The nine INJECT lines are the table's.
``repair``                 The three one-copy repairs in threads 3, 2 and 3, the uncorrectable register in thread 3
                           (UNCORRECTABLE_LAST 0x03144000), both sweeps over four threads (the last working-file parity
                           case is thread 3), the partner repair cases below, and the two-copy repairs in threads
                           drawn over four.
``restart``                The random program over four threads. The faults now go only to the program's own LOADs;
                           at four threads the preceding 96 LOADs reach past index 60, where the first fault could
                           otherwise fall on a LOAD that had already retired (the run failed on that, 7 of 8).
``reset_clk``              Traffic over four threads, and the reset sweep in each of the four (48 resets, 128 operations
                           lost).
``reset_apb``              Traffic over four threads; the checks after the reset run in threads 2 and 3.
``apb``                    REVISION must read 0x01010502 (variant 1, release 1.5.2) at four threads and 0x00010403 at two,
                           at reset, through ``paddr[1:0]``, after writes, in a ``clk`` reset and after an APB reset.
``clear``                  The two uncorrectable repairs in threads 3 and 2 (UNCORRECTABLE_LAST 0x03144000, then
                           0x02150008, copied and kept by the clearing snapshot); load faults over four threads.
=========================  ===========================================================================================

UNCORRECTABLE_LAST is always expected as byte mask, register and the thread in bits 25:24, so at two threads the expected bit 25 is 0.
The model of ``fakeregfile_128x64`` reports a read of a word that the same edge writes, as the 64-word model does, and none of the twelve runs at four threads printed one.

Directed cases
~~~~~~~~~~~~~~

The ``dependent`` run adds the partner lookup cases at four threads, before its closing random program.
For each thread *t* a LOAD of r9 in *t* is followed by a reader of r9 in the partner thread at each distance from 1 to 9 cycles, through operand port A (MOVE), B (ADD) and C (PERM).
Up to distance 7 the LOAD is still in the working file, and the reader must not take its word.
Then both threads of a pair write r9, in either order and one to three cycles apart, and a reader at the minimum distance after its own thread's write must find that write, whether the other thread's is older or younger.
A third form has an addition as the own write, which the other thread's LOAD issued one cycle later writes into the working file at the same edge.
These pairs take the partner (bit 1) and also the threads that differ in bit 0 and in both bits.
Every result and register is stored and compared with the model: 360 reads in all.

The ``repair`` run ends at four threads with the partner repair cases.
A register of thread 2 or 3 is damaged in copy A, B or C (two cases each) while the same register of its partner thread holds another word.
The damaged thread's reader must be retried once, and then both threads' registers are stored and read through all three copies at once by a PERM of themselves.
Then every copy of r22 of thread 2 is damaged, with r22 of thread 0 holding another word.
Its reader is retried three times and abandoned, UNCORRECTABLE counts three and UNCORRECTABLE_LAST must read 0x02160200 (thread 2, r22, byte 9), and r22 of thread 0 must be unchanged.

Seen to fail
~~~~~~~~~~~~

Each new check was run against a damaged copy of the RTL under ``build/damage/``, in the project's RTL simulator (as ``tools/sim_bench.sh`` runs it), with the bench and ``VXU_THREADS=4``.
The RTL in ``rtl/`` is the committed one, and the unchanged copy passes all twelve runs.
The lookup damage also trips the RTL's own assertion on the one-hot lookup in ``vxu_operand``, which the mutation check removes, so it was run a second time with the assertions deleted.

==================================  ==============================================  ========================================================
damage                              runs that fail (of 12)                          first failure of the new check
==================================  ==============================================  ========================================================
lookup compares thread bit 0 only   8: random, dependent, loadstore, errors,        ``dependent`` with only the partner lookup cases, cycle
(``vxu_operand``, ports A, B, C)    repair, restart, reset_clk, clear (seven of     252: thread 2 reads r9 one cycle after thread 0's LOAD of
                                    them first on the RTL assertion when it is      it, and its store is thread 0's word; ``random``, cycle
                                    kept)                                           211: a retry without a fault at a STORE of thread 2
UNCORRECTABLE_LAST bit 25 dropped   repair, clear                                   ``repair``: 0x01144000 for 0x03144000 (thread 3); with
(``vxu_apb``, the recorded thread)                                                  only the partner repair cases, 0x00160200 for 0x02160200
repair address thread bit 1         errors, repair, clear                           ``repair``, cycle 475: the copy-A repair of r10 in thread
dropped (``vxu_retire``)                                                            3 repairs thread 1's r10 and the reissue fails again;
                                                                                    with only the partner repair cases, cycle 473
REVISION variant field 0            apb                                             ``apb``: 0x00010500 for 0x01010500
(``vxu_t4``)
==================================  ==============================================  ========================================================

The lookup damage was also built as the sign-off command builds the bench (``VXU_THREADS=4``, assertions deleted): ``random`` fails at cycle 252, where a DADD of thread 2 completes with status 0000 while its own operands give DINV, and ``dependent`` at cycle 2,559.
The "only" cases come from a scratch copy of the bench (``build/dbg/``) that runs the new directed cases first and stops, so that they are seen to fail by themselves and not only through an earlier part of the run.
At two threads the lookup, repair and UNCORRECTABLE_LAST damages change nothing, since the thread is one bit, and all twelve runs pass on each.

Figures
~~~~~~~

``signoff run signoff/vxu_t4.toml --only lock,design,bench,coverage,mutants --out build/so-t4 -j 4`` on commit 76cb199 (with the white-box change of 8d17ebc, which the sign-off bench does not read).
Repeated on the merge 0b97a1c, whose RTL keeps every bit of the derivative's APB read data and has no default SRAM wrapper (``build/so-t4b`` and ``build/so-vxub``), both configurations gave the same results, in 20.7 s and 18.6 s of simulation, and the two-thread runs again printed the lines of the bench before the change.

=================================  ===========================================================================
item                               ``vxu_t4``
=================================  ===========================================================================
lock, design                       pass (2 of 2, 14 of 14)
bench                              pass, 12 of 12 runs, ``dut`` is ``vxu_t4``; 20.1 s of simulation in all
                                   (``rtl_simulation_s``)
workload                           ``bench_ops_per_1000_cycles`` 1000, steady window 560 to 1,560 ns,
                                   ``bench_cycles`` 3,888
longest run                        ``errors``, 94,138 cycles (``bench_max_cycles``)
coverage                           99.57% of lines (689 of 692), 99.10% of branches (220 of 222); not covered:
                                   ``vxu_retire.v`` 295 to 300 and the else of 358, as in the block
mutants                            30 of 30 over all modules, 15 of 20 in control logic (bars 26 and 14)
=================================  ===========================================================================

The same command on ``signoff/vxu.toml`` (``build/so-vxu``) passes lock, design and bench (12 of 12, 21.7 s of simulation, ``bench_ops_per_1000_cycles`` 1000, steady window 560 to 1,560 ns, ``bench_cycles`` 3,848), coverage at the same 99.57% of lines and 99.10% of branches, and mutants at 30 of 30 and 16 of 20.
Its survivors are 92, 100, 103 and 107, the kinds of 91, 99, 102 and 106 below one number later, since the shared body moved the draw's numbering; its draw holds no tag compare of check port 2.
Both runs' simulation times (20.1 s and 21.7 s, taken while other jobs shared the machine) are within the sign-off's 40 s.

The derivative's survivors are those of the block's earlier default draws (91, 99, 102, 106 and 109 on the RTL of release 1.2, see Mutants), under the same numbers.

========  ==========================================================================================
mutant    change
========  ==========================================================================================
91        ``vxu_wfile.v:250``, entry 13: the load condition of the stored check errors inverted
99        ``vxu_wfile.v:237``, entry 9: the stored checked bit never sets
102       ``vxu_wfile.v:249``, entry 15: the load condition of the stored check errors inverted
106       ``vxu_retire.v:160``: the staged checked flag stuck at 1
109       ``vxu_retire.v:175``: the tag compare of check port 2 stuck at 1
========  ==========================================================================================

No better test at the ports was found, for the reasons given under Mutants, which do not depend on the number of threads.
The first four concern state that only the retirement stage reads, and the pipe latencies, which the derivative keeps, hide it.
``tb/vxu_whitebox.sv`` now finds the working file upwards from ``vxu_retire`` rather than through the module name ``vxu``, so its checks bind into ``vxu_t4`` too.
With them bound in, all twelve runs pass at four threads, and the three cases ``tests/cases/whitebox_*.sed`` (the kinds of 91 and 102, 99 and 106, in every entry) fail 4, 11 and 12 of the twelve runs, as at two threads.
``make VARIANT=t4 check-whitebox`` runs them on the derivative and passes, and ``make VARIANT=t4 check-whitebox-selftest`` refuses the three cases with 12, 11 and 4 of the twelve runs failing.
The check-port-2 tag compare stuck at 1 (109) is proved unreachable in ``vxu_t4`` as in ``vxu``, because ``make formal`` runs the proof on both tops.
At four threads it closes by the same two-step induction in 8 s (10 s with the compare stuck), reaches its three covers in cycle 11, one of them with a staged entry of thread 3, and breaks on the three failing variants in the same cycles as at two threads (see Proof for the check-port-2 tag compare stuck at 1).

The default draw holds no mutant in a thread compare or the new thread bits, so the mutation figures do not by themselves show that the four-thread cases are needed; the damaged copies above do.
Draw 2 of the derivative (``--only mutants --seed 2``, ``build/so-t4-seed2``) holds two mutants on thread or lookup logic, entry 12's thread bit 1 always let into the staged thread (21, caught by ``decimal``) and the lookup's register compare for operand C stuck at 1 (29, caught by ``reset_apb``), and catches 28 of 30 (two more proved equivalent) and 17 of 20.
Its five survivors are of kinds argued above: 19 takes the parity bit of byte 9 (bit 137 of the merged word, as the mutated netlist shows) from copy A in the repair merge, like 2/19 of the block's draw 2, and the copies' parity bits never differ (with the whole byte choice held on copy A, ``errors`` and ``repair`` fail at four threads; with every parity bit taken from copy A, all twelve runs pass), 93 and 109 force the staged checked flag and 98 sets entry 8's stored checked bit early (the stored-check kind), and 12 holds the read enable of copy A's parity macro at 1, which only adds reads whose words no operand uses.

Shorter-outline derivative
--------------------------

The derivative ``vxu_c`` (release 1.6) is the two-thread block in a shorter outline.
Its top holds the block's body, ports and function at ``THREADS`` 2, and only REVISION differs, which reads 0x02010601 (variant 2, release 1.6.1) from 32 tie cells.
It is verified by the block's bench, reference model and twelve runs.

Selecting the top
~~~~~~~~~~~~~~~~~

The define ``VXU_C`` puts ``vxu_c`` in place of ``vxu`` as ``dut``, and the bench of ``design_c.json`` sets it (``"defines": ["VXU_C"]``).
The reference model and every thread field stay at two threads, and ``VXU_C`` together with ``VXU_THREADS=4`` names no top and stops the build.
Without the define the bench is the one described above, down to the programs it draws.

The one expectation that changes is REVISION, which the ``apb`` run reads at reset, through ``paddr[1:0]``, after each of its three writes, inside a ``clk`` reset and after an APB reset.
Every other expectation is the block's, so the twelve runs on ``vxu_c`` print exactly the lines that the same runs print on ``vxu``.
The review bench of the clearing snapshot takes the same define.
``make VARIANT=c review-clear`` runs it from a file list that names ``rtl/vxu_c.v`` in place of ``rtl/vxu.v`` and defines ``VXU_C`` (see Review bench for the clearing snapshot), and its ``revision`` test then expects 0x02010601.
Release 1.4 has no ``vxu_c``, so the self-test's ``release_1.4`` case renames that release's ``vxu``, whose ports are the same, to ``vxu_c``.

A copy of the RTL whose ``vxu_c`` reads variant 0 (0x00010600) fails the ``apb`` run alone of the twelve, both in the simulator and with the white-box checks bound in.
Its first error comes at cycle 1,419, where the reset value reads 00010600 against 02010600.
The review bench fails its ``revision`` test on the same copy, beside the listed miss.

Results
~~~~~~~

The sign-off runs are ``make VARIANT=c bench JOBS=4`` (``build/c/signoff/bench``) and ``make VARIANT=c function JOBS=6`` (``build/c/signoff/function``), on the RTL of commit 9263e28 with the bench of this section.
The configuration includes the bump sources ``signoff/vxu_c.power.toml``, which the layout writes from its final DEF.
These two runs were made before that file was committed, with an empty file in its place, which only the power and IR checks read; the committed file is written from the chosen height's placement, whose M9 straps and die are final.

===========================================  ===========================================================================
check                                        result
===========================================  ===========================================================================
lock, design                                 pass (2 of 2, 14 of 14); ``dut`` is ``vxu_c``
bench                                        pass, 12 of 12 runs, 20.2 s of simulation in ``make VARIANT=c bench`` and
                                             12.1 s in the function run (``rtl_simulation_s``), within the 40 s
workload                                     ``bench_ops_per_1000_cycles`` 1000, steady window 560 to 1,560 ns,
                                             ``bench_cycles`` 3,848
longest run                                  ``errors``, 93,098 cycles (``bench_max_cycles``)
coverage                                     99.57% of lines (689 of 692), 99.10% of branches (220 of 222); not
                                             covered: ``vxu_retire.v`` 298 to 300 and the else branches of 295 and 358
mutants                                      30 of 30 over all modules, 16 of 20 in control logic (bars 26 and 14)
``make VARIANT=c check-whitebox``            pass, 12 of 12 runs with the checks bound in (13 s)
``make VARIANT=c check-whitebox-selftest``   all three cases refused, failing 12, 11 and 5 of the twelve runs (42 s)
``make VARIANT=c check-sram-model``          pass, 7 reads as stored, 2 of them at an edge that also writes; the
and its self-test                            self-test refuses both cases
``make VARIANT=c review-clear``              pass, 73 checks pass and ``short_clk_reset`` fails as listed
``make VARIANT=c review-clear-selftest``     all 11 cases refused (14 s)
===========================================  ===========================================================================

The function run took 5 min 13 s, of which the mutation check took 310 s.
Its draw is the block's.
``signoff run signoff/vxu.toml --only mutants`` (``build/so-vxu-mutants``) drew the same 50 mutants with the same verdicts, because the draw follows the expressions' text and REVISION's ties are cell instances.
No mutant of the draw touches REVISION, so its expectation rests on the damaged copy above.

Survivors
~~~~~~~~~

The four survivors are the block's 92, 100, 103 and 107, all of the stored-check kind.

========  ==============================================================================================
mutant    change, as the mutation check prints it
========  ==============================================================================================
92        ``rtl/vxu_wfile.v:250: 'check1 | check2' inverted as the condition of 'check_error_q <=
          check_error;', in the logic of u_wfile.gen_entry[13].check_error_q``
100       ``rtl/vxu_wfile.v:237: the value after 'checked_q <= 1'b1;' stuck at 0, in the logic of
          u_wfile.gen_entry[9].checked_q``
103       ``rtl/vxu_wfile.v:249: 'check1 | check2' inverted, in the logic of
          u_wfile.gen_entry[15].check_error_q``
107       ``rtl/vxu_retire.v:160: 'stage_checked | (stage_select[i] & entry_checked[i])' stuck at 1 in
          'stage_checked | (stage_select[i] & entry_checked[i])', in the logic of u_retire.stage_checked``
========  ==============================================================================================

No test at the ports can catch them, for the reason given under Mutants.
Each entry is staged no later than the cycle in which its check arrives, and the retirement decision takes the result from the check ports, so the stored check state is never read.
A staged flag forced to 1 only anticipates that check.
The pipe latencies are those of the block, so the argument holds for ``vxu_c`` unchanged, and the white-box checks are the test for this kind.

We applied each survivor by hand to its own entry in a copy of the RTL under ``build/c/survivors/``.
Without the white-box checks all twelve runs passed on each copy in the simulator, as in the mutation check.
With them (``make VARIANT=c check-whitebox WHITEBOX_RTL=...``) each copy failed.

========  =============================================  ===========================================================
mutant    runs that failed                               first failure (run, time)
========  =============================================  ===========================================================
92        ``errors``, ``restart``, ``reset_clk``         ``restart``, 1,227.5 ns: working-file entry 13: stored check
                                                         errors 0001, its check gave 0000
100       all but ``apb`` (11 of 12)                     ``decimal``, 132.5 ns: working-file entry 9: stored checked
                                                         bit 0, its check has arrived
103       ``errors``, ``random``                         ``random``, 1,608.5 ns: working-file entry 15: stored check
                                                         errors 0000, its check gave 0001
107       all 12                                         every run but ``apb`` at 106.5 ns: retirement register:
                                                         checked flag 1 for entry 0, whose stored checked bit is 0
========  =============================================  ===========================================================

Error injection and read ports on the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing run signoff-26 (``make VARIANT=c signoff SIGNOFF_ARGS=--record`` on a clean checkout of f62a693) ran the ``errors`` run on the RTL and eight times at gate level, on the synthesized and on the final netlist of the released layout, each from three random start states and from all ones.
All nine runs printed the same nine lines as the block's table above, every injected error retried once and the block compared bit-exact with the reference model:

======================  ======  ==========  ============  ==================  =======
kind                    target  injections  retries seen  counter (ERRORS_n)  compare
======================  ======  ==========  ============  ==================  =======
operand, copy A         7       4           4             4 (0)               pass
operand, copy B         7       4           4             4 (0)               pass
operand, copy C         7       4           4             4 (0)               pass
load parity             1       6           6             6 (1)               pass
parity prediction       2       16          16            16 (2)              pass
binary residue          3       16          16            16 (3)              pass
decimal residue         4       16          16            16 (4)              pass
decimal sign            5       16          16            16 (5)              pass
retirement parity       6       6           6             6 (6)               pass
======================  ======  ==========  ============  ==================  =======

The lines are those of ``run.test=errors.log`` in the sign-off command's bench folder and of ``run.test=errors.seed1.log`` to ``run.test=errors.seed3.log`` and ``run.test=errors.ones.log`` in its gatesim folders ``synth`` and ``final``; the INJECT lines of the nine files are identical, in signoff-26 and again in its repeat signoff-30.

``make VARIANT=c read-ports`` times the working file's four read ports on the same layout at SS, on the sign-off command's extraction:

====  ==========  ===========================  ===========================
port  name        from the entry storage       from the select registers
====  ==========  ===========================  ===========================
1     operand A   +480.7 ps                    +207.4 ps
2     operand B   +467.7 ps                    +203.1 ps
3     operand C   +573.2 ps                    +303.5 ps
4     retirement  +439.3 ps                    +166.8 ps
====  ==========  ===========================  ===========================

Output of the other configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` and ``make VARIANT=t4 bench`` ran before and after the change, and we compared each run's log in the sign-off command's bench folder line by line.
In all 24 logs every line that the bench prints is the same, and so are the sign-off command's own lines and the simulated time at ``$finish``.
The only other differences are the simulator's wall and CPU times and the source line of ``$finish``, which moved from 676 to 686 with the ten lines added above it.
The figures are the same as well (``bench_cycles`` 3,848 for ``vxu`` and 3,888 for ``vxu_t4``, throughput 1000 and the steady window of 560 to 1,560 ns).
``make review-clear`` on ``vxu`` prints the same log as before, and its self-test refuses the same eleven cases with the same failing tests.

Models
------

The issue-to-retire ordering, the flush on a failed check and the recovery handshake were model-checked before the working file was written.
"Lousada-VXU model checking" describes the protocol model and the pipeline model, their properties and the counterexamples that each design decision removes.
``make model`` builds and runs both.
``make formal`` runs the RTL proof for the check-port-2 tag compare stuck at 1 (see Mutants) with its failing variants, on ``vxu`` and on ``vxu_t4``.

Sign-off checks
---------------

The sign-off command, configured in ``signoff/vxu.toml`` with the locked limits, is the block's sign-off.
Its function group runs the testbench on the RTL, on the synthesized netlist and on the final netlist, and measures coverage and the share of mutants that the bench catches.
The logic group proves the final netlist equal to the synthesized one and to the RTL and checks structure and clock-domain crossings.
The timing group times both modes (functional and scan shift) at the slow and fast corners with extracted parasitics, and the layout and deck groups cover placement, the grid, routing, power, IR drop, DRC and LVS.
``make early`` runs its early checks on the placed layout in CI, and a full run judges the final GDS.

The 1.1 GHz speed grade (release 1.3) has a configuration of its own, ``signoff/vxu_1g1.toml``, with its locked limits and ``design_1g1.json``, which gives ``clk`` 909 ps.
Its whole run therefore runs the same locked testbench, all twelve runs, on the RTL and on the grade's synthesized and final netlists at 909 ps, the mutants and coverage on the same RTL, the equivalence and RTL proofs of the grade's netlists, and every timing, layout and deck check on the grade's layout (signoff-12, and signoff-14 from a clean checkout).
The RTL did not change for release 1.3, so the models, the white-box checks and the earlier reviews stand for it as they are, and no new test was written.
CI runs the grade's early checks on its placed layout (``make early-1g1``) beside those of the 1.0 GHz grade.
``make GRADE=1g1 own-checks`` runs the seven own checks on the grade's layout; the reset check's bench runs ``clk`` at 1 GHz in both grades, which a zero-delay simulation of the netlist does not feel.

Own checks
----------

Seven checks of our own in ``checks/`` cover what the sign-off command does not measure, and ``make hold-cells`` holds the count of hold cells to the goal of release 1.2.
The block is hardened flat, so no timing across a hierarchy is needed.
Each prints one verdict line with its main figure, and each was seen to fail on a damaged copy of its input.
``make own-checks`` runs all seven and ``make own-checks-selftest`` runs every self-test, which passes only when each damaged input is refused for the expected reason.
The floorplan and scan settings (utilization, aspect ratio, keep-outs, pin sides, chain counts) are held by ``checks/check_floorplan.tcl`` under ``make check-floorplan``.
A metal-only change adds three checks of its own on the final layout, each with a self-test that must refuse its damaged inputs, all run by ``make signoff`` ("Lousada-VXU metal-only changes", A supply mesh change): ``make layer-diff`` compares the start's and the final DEF wires apart from via pads and holds the change's layer rules (ten damaged DEFs in ``tests/cases/layers_*``), ``make compare-abstract`` compares the new abstract's outline and pins with the start's (a narrowed VSS strap and a missing VDD strap), and ``make check-chains`` runs the floorplan check's chain trace alone on the final layout (a chain that skips its spare flip-flop).

======================  ==========================================  ===================================  ==========================================
target                  holds                                       input (make variables)               seen to fail on
======================  ==========================================  ===================================  ==========================================
``check-scan``          every chain shifts its pattern out after    ``SCAN_NETLIST``, ``SCAN_CHAINS``    chain trace with one chain a cell longer,
                        exactly its recorded length, with its       (placed netlist and chain trace)     and one with an inversion added to every
                        recorded inversion parity                                                        chain
``check-reset-x``       no control output is unknown once the       ``RESET_X_NETLIST`` (placed          netlist with the ``retry_valid`` or the
                        reset has acted, from an unknown start      netlist)                             ``apb_pready`` register cut off its reset
``check-clock-tree``    insertion delay at most 350 ps and skew at  ``CLOCK_TREE_DEF``,                  the placed layout, which has no tree
                        most 80 ps at every clock pin of ``clk``,   ``CLOCK_TREE_SPEF``                  (``check-clock-tree-placed``)
                        at SS, TT and FF
``check-cell-mix``      SLVT at most 32% of the standard cells      ``CELL_MIX_INPUT`` (DEF or netlist)  netlist with every cell renamed to SLVT
``check-macro-power``   every SRAM macro draws at least 3 mW in     ``MACRO_POWER_REPORT``               power table with one macro cut to 2.1 mW
                        the workload, with any configured extra
``check-clock-gating``  share of ``clk`` registers behind a clock   ``CLOCK_GATING_NETLIST``             netlist with ``u_permute.p3_data`` hung
                        gate; every ungated group has a written     (placed netlist)                     on the port clock
                        reason
``check-whitebox``      the white-box checks hold in every          ``WHITEBOX_RTL`` (RTL folder)        three surviving mutants of the mutation
                        testbench run on the RTL                                                         check, applied to a copy of the RTL
======================  ==========================================  ===================================  ==========================================

``make hold-cells`` runs ``flow/breakdown.py`` on the final netlist and fails above 1,054 hold cells, half of release 1.1's 2,108 counted by the same rule (the cells that hold repair inserted, which the router names ``hold<N>``).
On release 1.1's layout it fails with 2,108; release 1.2's layout holds 335 (hold-2 in runs/).
``make breakdown`` writes the power and area by class from the sign-off power report, and ``make read-ports`` now also reports the slack of each SRAM read gate's enable at SS.

The damaged inputs are made at run time from the current build by the scripts ``tests/cases/owncheck_*``, so they follow the layout as it changes.
A change to one chain alone could happen to correct a record that was already wrong, so the inversion case changes every chain.
The gate-level checks run in the simulator on the netlist with behavioural cell models, which ``checks/cell_models.py`` writes into the build folder from the Liberty functions of the kit.
The SRAM and the ``ICGx1`` clock gate take the project's own models in ``tb/models/``, and the larger clock gates that the tree builder may choose are written from the pin roles that their Liberty gives.

Scan shift
~~~~~~~~~~

The flow records each chain's clock, ports, length and inversions in ``scan_chains.txt`` beside the netlist.
``checks/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` high, runs both clocks at 100 MHz and shifts three patterns into every chain at once: alternating bits, a walking one among zeros and a walking zero among ones.
The walking bit of chain n enters n cycles after that of chain 0, so two chains of equal length that were crossed would be caught.
Every bit that leaves a chain is compared with the bit that entered its recorded length earlier, inverted when the recorded inversions are odd.
The walking bits are also timed without the record, as the first one-cycle pulse after a steady run at the output.
Before the simulation, ``checks/scan_shift.py`` checks that the trace lists each scan flip-flop of the netlist exactly once.
Spare flip-flops that no chain contains are left out of that count, and a spare that a metal-only change put on a chain (CLEAR in both grades from release 1.4.2, and the took flag in all four configurations from releases 1.4.3, 1.5.2 and 1.6.1) is a scan cell like any other; a trace that leaves it out shifts one cycle early and fails (``owncheck_scan_spare_dropped``).

A tester relies on the recorded parity, so a chain that shifts at its length with every bit inverted fails as well.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/reset_x_tb.sv`` starts the netlist with every register and SRAM word unknown, runs ``clk`` at 1 GHz and ``apb_pclk`` at 100 MHz, holds both resets low for eight APB cycles and then releases them, and runs twenty idle APB cycles.
The inputs are idle (valids, ``apb_psel`` and the test inputs low, data zero).
From the falling edge after the third rising edge of each clock, which is the edge at which the synchronized reset clears the registers, ``issue_ready``, ``complete_valid``, ``retry_valid``, ``store_valid``, ``apb_pready`` and ``apb_pslverr`` must be 0 or 1 at every falling edge of ``clk``.
``complete_thread``, ``complete_status`` and the data outputs are not judged, because they carry meaning only with their valid.
The check also fails when no control output was unknown before reset, since that would mean the start was not unknown.
Judging from one edge earlier fails on ``complete_valid``, which shows that the window starts exactly where the reset has acted.

Clock tree
~~~~~~~~~~

``checks/clock_tree.tcl`` reads the layout with the functional constraints in OpenROAD, once for each corner, with the clocks propagated.
The sinks are the clock pins of every register outside the ``apb_pclk`` domain, gated or not, and the ``rclk`` and ``wclk`` pins of the nine SRAMs.
The insertion delay is the latest rising arrival of ``clk`` over the sinks, and the skew is the latest less the earliest, both from the late analysis with the constraints' 5% derate.
A sink that ``clk`` does not reach fails the check, and so does a SPEF node that matches nothing in the layout, because its net is then only partly annotated.
Parasitics come from the SPEF of each corner (the sign-off run writes them under ``build/signoff/vxu/parasitics/``).
Without a SPEF they are estimated from placement, with clock wires on the clock wire layer of the layout settings, so that figure is only a guide until the block is routed.
For the four-thread derivative the check also holds the skew at SS to 65 ps (``--skew-ss=65``), which keeps 15 ps of the 80 ps for a later metal-only change.
On the derivative's release layout (28.8 ps at SS) the same results were refused with ``--skew-ss=20`` ("skew 28.8 ps over the 20 ps held at SS") and passed with 65.

Cell mix
~~~~~~~~

``checks/cell_mix.py`` counts the standard cells of a DEF or netlist by threshold voltage.
Tap, fill and decap cells and the SRAM macros are left out, and their counts are printed.

Macro power
~~~~~~~~~~~

The IR-drop budget assumes 3 mW for each SRAM macro.
``checks/macro_power.py`` reads the power table of a full sign-off run (``power/instances.tsv``), prints each macro's power and fails when a macro draws less than 3 mW, or when a macro of the layout is missing from the table.
Until a full run exists, the self-test uses the hand-made table ``tests/cases/owncheck_power_handmade.tsv``, whose figures are test input and not results.
