Lousada-VXU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it, who worked concrete cases through it step by step, and a second review of the same kind followed.
Each row is one fault that a review showed with a failing case (R for the first review, S for the second), with its severity, its fix and the run that covers it.
The rows H1 to H4 are the items that the hand-off of release 1.0 left open, closed for release 1.1.
Release 1.2 changed the RTL once after freeze, to clock a copy's read port only for operands that the working file does not supply, and that change was reviewed in the same way, from the specification and the change alone: the rows G1 to G3.
The rows P0 to P6 are the items of release 1.2's power and area recovery, each with the run that settles it.
The rows Q0 to Q5 are the items of release 1.3, the 1.1 GHz speed grade, each with the run that settles it. No RTL change was made for release 1.3, so there was no change to review.
Release 1.4.1 adds the clearing snapshot (SNAPSHOT bit 2) and reads 0x00010401 in REVISION.
The change was reviewed from the specification and the change alone, together with its implementation plan: metal only on spare cells, CLEAR in a spare scan flip-flop outside the chains, and the counters' clock gates possibly enabled through their test-enable pin.
The rows C1 to C12 are its findings, each with the test of ``tests/vxu_clear_review_tb.sv`` or the run that shows it.
The rows T1 to T10 are the items of releases 1.4 and 1.4.1 (spare cells, REVISION and the first metal-only change), each with the run that settles it.
Release 1.5 adds the four-thread derivative ``vxu_t4``. Rows D1 to D3 are the plan's own findings, and D4 to D12 those of a review of the specification's derivative section and its RTL change by a reviewer who wrote neither, who also ran a directed bench of their own on the RTL.
Every test of that bench was seen to fail, on the release 1.4 RTL, on one of the damaged copies of ``vxu_apb.v`` in ``tests/cases/clear_review_*.sed`` (``tests/vxu_clear_review_selftest.py`` refuses all 11 runs), or, for ``power_up`` and ``clear_crossing``, on release 1.4.1 itself (C1 and C3).
Release 1.6 adds the shorter-outline derivative ``vxu_c``. Rows E1 to E4 are the plan's own findings, E5 to E10 those of a review of the specification's section and the change by a reviewer who wrote neither, who worked from the trial layouts' data and runs of their own, and E11 and E12 the bench's changes for ``vxu_c``.
Releases 1.4.2 and 1.5.1 replace the supply mesh of both grades and ``vxu_t4`` in the metal layers and put CLEAR on a scan chain in the grades. Rows F1 to F6 are the findings of a review of the plan's section on that change by a reviewer who wrote none of it, from the plan, the run records and the scripts.
Releases 1.4.3, 1.5.2 and 1.6.1 mend error injection at target 6 in the metal layers of all four configurations. Row I1 is the defect, with its failing case, and I2 to I5 are what the change's own checks refused while it was made, each with the check that now covers it.
Row J1 is a gap in the testbench after those releases, a one-line fault in the repair merge that every test passed, with the test that now fails it. The RTL did not change for it.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - finding
     - severity
     - fix, or reason for none
     - covered by
   * - **R1** Unused source fields were looked up and checked. A MOVE issued just after an ADD to r0 matched the ADD's unwritten entry through its unused fields of 0 and retried, and a LOAD at boot read unknown words and retried for ever.
     - serious
     - Each class reads only the operands it uses. An unused operand is not read, looked up or checked, and enters as zero with good parity. The core writes every register before it is read.
     - ``test=random seed=1/2`` and ``test=dependent`` (unused fields point at unwritten entries), gate-level simulation from random starts
   * - **R2** A LOAD issued one cycle after a STORE to the same memory word gets its data before the store data has left, which is only at retirement.
     - serious
     - The slice orders nothing in memory. The core holds or forwards such a LOAD until the STORE has completed.
     - interface rule ("Lousada-VXU interface, Issue", memory order), kept by ``test=loadstore``
   * - **R3** DADD with an invalid digit in both operands failed the mod-9 check on every reissue instead of completing with a status.
     - serious
     - The decimal residue check is suppressed when DINV is set, and the operation completes with DINV. A fault in the invalid-digit detector can then hide an adder error.
     - ``test=decimal``
   * - **R4** End-around-carry residues give zero as 0000 or 1111, so SUB of a register from itself (or 0x01 + 0xFF in a byte) retried for ever.
     - serious
     - The mod-15 compare takes 0000 and 1111 as equal.
     - ``test=decimal`` and ``test=random`` (SUB of a register from itself, 0x01 + 0xFF in bytes)
   * - **R5** The decimal residue was taken from the packed word through mod 63, which is not a digit sum (+5 + +7 failed), and a negative overflow needed the sign in the correction.
     - serious
     - The residue is the sum of the 31 digits mod 9, predicted with the operands' and result's signs and a correction for a dropped carry.
     - ``test=decimal`` (+5 + +7, -(10^31-1) + -2)
   * - **R6** An asynchronous reset reached synchronous-reset registers at different edges, so a retiring STORE could lose ``store_valid`` and keep its completion, and a transfer could be accepted and then dropped.
     - serious
     - Each reset is synchronized in its own domain for assertion and release, and every register uses it synchronously.
     - ``test=reset_clk``, the protocol model's reset (``make model``)
   * - **R7** One flipped bit in one SRAM copy was retried for ever, because every reissue read the same bad word although two good copies exist.
     - serious
     - After a flush for an operand parity error from the register file, the register is rewritten in all three copies from bytes with good parity. A repair that finds a byte bad in every copy is counted once and reported.
     - ``test=repair``
   * - **R8** An armed injection stayed armed on the ``clk`` side after an APB reset, and a fault taken by an operation that another error flushed was never retried.
     - minor
     - The armed state crosses as a level, and a discarded fault re-arms the injection.
     - ``test=errors`` and ``test=reset_apb``
   * - **R9** The macros draw about 5.4 mW each by their Liberty view, not 3 mW, and with single-point feeds the drop from the SRAMs alone was about 2.9%.
     - serious
     - No extra macro power is added while the power report shows every macro at 3 mW or more. The IR sources sit on every M9 strap under a 16 um pad, and the strap widths over the columns come from the first IR run.
     - the power and IR sign-off runs (grid-1, signoff-4) and the own macro-power check
   * - **R10** Clock gates left below a hand-built trunk are not balanced by the tree builder, and a gate adds 50 to 70 ps, which breaks the 80 ps skew.
     - serious
     - The trunk ends above the clock gates, and skew is measured at every register, gated or not, and at the SRAM clock pins.
     - the clock-tree run with the project's skew script (open until the tree is built)
   * - **R11** A 162 x 108 um core was at 48.6% overall and about 52% in the rows outside the macro channels, where the crossbar sits.
     - minor
     - The first core is 166 x 111 um, and the outline is fixed at RTL freeze from the measured area.
     - the floorplan check in CI
   * - **R12** Only M6 runs east and west over the columns, and with the operand registers in the channels about 741 nets crossed column A.
     - minor
     - The operand select and registers sit beside the crossbar, so about 450 nets cross. The first congestion map decides between the columns and a row along the north edge.
     - the first placement's congestion map (flow run record)
   * - **S1** After a retry, a younger operation still held on the issue port was accepted ahead of the reissued failed one, ran with stale operands, and its completion was taken for the failed one's.
     - serious
     - The issue unit pulses ``issue_restart`` once it has withdrawn and rewound, and ``issue_ready`` stays low until it has been sampled.
     - ``test=restart``, the protocol model's counterexample without the restart
   * - **S2** A fault that flips the result sign of the decimal adder (+5 + +4 = +9 turned into -9, or C into E) passes the mod-9 check.
     - serious
     - A separately built copy of the decimal sign logic is compared with the adder's full sign nibble and effective operation at CK (checker 5).
     - ``test=errors`` (sign cases)
   * - **S3** In the first cycle of a reset the registers had not yet cleared, so a retirement wrote the SRAMs without a completion and ``issue_ready`` still accepted an operation.
     - serious
     - From the edge at which the synchronized reset is asserted, ``issue_ready`` and the SRAM write enables are gated off, and the registers clear at the next edge.
     - ``test=reset_clk``, the protocol model's counterexample without the reset gating
   * - **H1** The IR drop met 2% only with the bumps at the alignment that the flow chose (VDD 2.10% at a half-pitch move, 2.76% at the worst move of a ranking), so the core had to align each slice's bumps to it.
     - serious
     - M8 straps as dense as the M9 straps (1.5 um every 5 um per rail), joined to the M6 straps by M7 straps under the M9 straps. The worst ranked alignment reads 1.52% (VSS).
     - grid-2 (``make ir-rank``, ``make ir-alignments``), and the closing run's ``make ir-alignments``
   * - **H2** The timing model read the APB inputs 8.4 ps worse than flat timing, beyond the 5 ps tolerance of ``make check-views``.
     - minor
     - The model's session times two inputs of one gate on one net one at a time, as the sign-off command does; the layout tool's timer had counted them as switching together.
     - views-2, and ``make check-views`` with its self-test in ``make signoff``
   * - **H3** The testbench's SRAM model saw a read and a write of one word at the same edge only if the write clock was high when the read process ran, which depends on process order now that the two macro clocks are gated apart.
     - minor
     - The model records the time and address of each read and write edge, and whichever process runs second compares them.
     - collision-1, and the model's self-test in ``make ci``
   * - **H4** The closing run's DRC ran on 38 of the die's 187 windows, and the mutation check judged one draw, while the README said only that DRC passes.
     - minor
     - Further seeds of the drc and mutation checks, with the windows and survivors of each recorded.
     - drc-1 and collision-1

   * - **G1** No test could tell the read gating from its absence. With the gating removed, ADD r1 retiring at the end of cycle n and SUB r2 = r1 - r3 in RF in cycle n still read r1's word at the edge that writes it, the SRAM model gave an unknown word, and OS dropped it for the working-file word, so all twelve runs passed (7,068 such reads).
     - minor
     - An assertion in ``vxu_sram_64x64`` fails any read of a word that the same edge writes. With the operand stage as it was before the gating, eleven of the twelve runs fail on it.
     - every RTL run of the testbench; read-gating-1
   * - **G2** The saving never shows in the signed-off power: the workload reads registers 0 to 15 and writes 16 to 31, so no lookup in it ever hits (0 skipped reads of 5,421), while ``dependent`` skips 24% of its operand reads and ``random`` 11%.
     - minor
     - None in the RTL. The saving is measured on the ``dependent`` run's activity as well, and the records say that the workload has none.
     - read-gating-1 (sign-off power check on the ``dependent`` run)
   * - **G3** The read enables now pass the lookup's compare and OR (about 15 cells from the issue register and the entries' tags to each read gate), against a clock pin that the tree reaches ahead of the registers.
     - minor
     - Proved at SS on every layout: the sign-off command's gating check, and ``make read-ports`` reports the slack of each of the nine read gates from the lookup.
     - read-gating-1, and the closing run's ``make read-ports``

   * - **P0** Release 1.1's power and area had no breakdown by class, so no lever could be judged by its saving.
     - minor
     - ``flow/breakdown.py`` (``make breakdown``) splits the workload's power and the cell area by macro port, clock network, registers, unit and kind, and counts the hold cells by cause.
     - power-0
   * - **P1** Every used operand read its SRAM copy, also when the working file supplied it, and 2,356 such reads met a write of the same word.
     - minor
     - Reads only on a lookup miss, reviewed in G1 to G3. No saving in the workload, whose operands never hit; 23% of the read-clock power in ``dependent``.
     - read-gating-1
   * - **P2** 9,194 gates had two inputs on one net.
     - minor
     - The narrow cell sizes are free in synthesis and layout; 186 such gates remain, each the smallest cover of its term.
     - narrow-1
   * - **P3** 2,108 hold cells, most on scan inputs and behind input ports.
     - minor
     - Hold repair mends only the ends under its margin, the chains follow the leaf clock nets, and the issue and load registers are clocked ahead; 335 remain.
     - hold-2, ``make hold-cells``
   * - **P4** The working file lies in a ring around the pipes.
     - minor
     - None: the ring is the placer's bit-sliced arrangement, and every region tried lengthened the wires and cost the read ports 47 to 105 ps.
     - wf-1
   * - **P5** Slack beyond the setup margin was not spent on power.
     - minor
     - Synthesis weighs power by the workload's port activity (-0.45 mW). Power recovery in repair, smaller clock buffers and an LVT-only build saved nothing and were not kept.
     - power-1
   * - **P6** Release 1.2's goals: 45.0 mW, 4,950 um2, +50 ps of setup and at most 1,054 hold cells.
     - serious
     - All met but the power, 48.2 mW, which stays pending: the macros' clock edges that the locked workload needs are 35.4 mW of it.
     - signoff-10, release-4, power-1
   * - **Q0** Where the 1.0 GHz layout fails at 909 ps was not known.
     - minor
     - ``make grade-paths`` lists the setup endpoints by class at the grade's clock. The 1.0 GHz layout fails nowhere at 909 ps (+11.8 ps, the add pipe's residue trees worst) and draws 53.46 mW there, 0.8% over the goal's basis of 48.22 mW scaled by the frequency.
     - grade-0
   * - **Q1** The add pipe's long paths might keep the grade from 909 ps.
     - minor
     - None in the RTL: the grade's timing report gives no reason for a change. The grade's own synthesis and layout close with +54.8 ps, and the worst endpoints lie inside the add pipe with 20 to 21 cells and 0.3% of their delay in wires.
     - grade-0, signoff-11, signoff-14
   * - **Q2** The SRAM columns leave wide channels between copies that the logic does not use.
     - minor
     - None: the specification keeps 15 um of rows west of each column, the columns 1.08 um closer with the channels filled to 30% gained 5.5 ps at sign-off for 0.14 mW and 26 um2, and the worst paths are logic-bound. The columns stand.
     - channels-1
   * - **Q3** The tree, hold and repair had to hold their targets at 909 ps.
     - minor
     - The grade builds the tree as the 1.0 GHz grade does, with the SRAM gates 15 ps and the issue and load gates 20 ps ahead (the specification states both); 283.3 ps insertion and 49.9 ps skew at SS, hold at FF +7.85 ps with the ECO stage's 10 ps on its own extraction, 387 hold cells.
     - signoff-14, ``make GRADE=1g1 hold-cells``
   * - **Q4** The grade needs hand-off views of its own.
     - minor
     - ``make GRADE=1g1 views`` writes them into ``build/1g1/views``; the LEF is byte for byte the 1.0 GHz grade's, and ``make GRADE=1g1 check-views`` passes with its self-test.
     - signoff-14
   * - **Q5** Release 1.3's targets and goals: SIGNOFF PASS at 909 ps, 55.0 mW, 5,100 um2, at most 1,054 hold cells, and the 1.0 GHz grade rebuilt with only its power goal open.
     - serious
     - Met: 53.52 mW, 4,770.3 um2, 387 hold cells, and the release run passes.
     - signoff-13, signoff-14, release-5

   * - **C1** The counters now depend on the APB domain at power-up. Their clock gates and next value take the copy strobe and CLEAR, which are unknown until the APB reset has acted, and the testbench releases the clk reset first, which the interface allows. In four-state simulation every counter then reads 2 with no event, 11 of the 12 testbench runs fail, and synthesis refuses the workload run's activity, which stops ``make place`` in CI.
     - serious
     - Fixed in the RTL (bdba9c5). The counter's increment is now the branch that needs a known condition, so an unknown request before the APB domain's first reset restarts a counter in simulation, as silicon may, instead of counting. The workload run and every bench run pass again.
     - ``power_up`` fails on release 1.4.1 and passes on release 1.4. With a 2.5 ns clk the clk reset ends after the APB reset has acted, and it passes on 1.4.1 too.
   * - **C2** The change adds a crossing that neither sign-off configuration lists. CLEAR (``u_apb.snapshot_clear_q``) on ``apb_pclk`` reaches the 144 counter bits and the nine counter clock gates on ``clk``.
     - serious
     - Fixed. Both configurations list CLEAR as ``qualified``, under the spare flip-flop that holds it in the changed layout (``spare_r2_c0_SDFHx1_0``).
     - The crossings check on the placed 1.4.1 layout fails with 153 unlisted crossings, and passes (8 of 8 items) with that entry in a scratch copy of the configuration.
   * - **C3** CLEAR crosses without a synchronizer. That is safe because the clk side takes a request within three clk edges, before an APB reset one ``apb_pclk`` cycle later can change CLEAR. With clk at 200 MHz, an APB reset that withdraws a raised request changes CLEAR 4.13 ns before the copy edge, inside the constraints' bound of one clk period. This is the case that the interface describes as a copy taken without clearing, and the interface states no ratio between the clocks.
     - minor
     - The interface now says that the clk side takes CLEAR as data held with the request, which holds while clk runs at least four times as fast as ``apb_pclk``. Both speed grades run it ten or eleven times as fast, so the RTL is unchanged.
     - ``clear_crossing`` passes at 1 ns (CLEAR still for at least 12.13 ns before each of 140 copy edges) and at 2.5 ns, and fails at 5 ns in the in-flight case of ``apb_reset``.
   * - **C4** A clk reset shorter than an ``apb_pclk`` period can pass unseen by the APB side. After a clearing snapshot, a ``rst_n`` pulse of three clk cycles just after an ``apb_pclk`` edge left VALID set at every ``apb_pclk`` edge while the clk side took a new copy of the reset counters, so every counter read 0 instead of the held copy. The new copy also applied the earlier request's CLEAR, which found the counters at zero. Release 1.4 takes the new copy in the same way.
     - minor
     - Closed in release 1.5 by the interface ("Lousada-VXU interface", Resets): the APB side sees a ``clk`` reset when ``rst_n`` is held low for at least two ``apb_pclk`` periods (20 ns), in both variants. The shorter pulse of ``short_clk_reset`` lies below that minimum, and the test stays as a listed miss that shows the behaviour outside it.
     - ``short_clk_reset`` fails on releases 1.4 and 1.4.1 at 1 ns. It passes at 2.5 ns and 5 ns, where the pulse spans an ``apb_pclk`` edge and the APB side drops VALID, although the clk side still takes a new copy with the earlier CLEAR. ``min_clk_reset`` (release 1.5) holds ``rst_n`` low for exactly 20 ns at five phases of ``apb_pclk`` and passes: VALID drops every time and the counts restart.
   * - **C5** The plan makes the change in metal only on spare cells, but the layout has none. No step of the layout flow places a spare cell, so there is nothing for the metal layers to connect. The change needs one register and about a dozen gates, since the APB block synthesized alone grows from 1,311 to 1,322 cells.
     - serious
     - Settled by release 1.4, whose layouts carry 720 spares in 24 groups (a37c2cd), from which release 1.4.1 takes 38 in each grade. The review's branch was taken before that commit.
     - the layout flow's scripts, and synthesis of the APB block from both releases
   * - **C6** CLEAR in a spare scan flip-flop outside every chain breaks full scan. The flip-flop is clocked at every ``apb_pclk`` edge of shift, so in capture it holds whatever the shift left, and the tester can neither set nor observe it.
     - serious
     - Settled by release 1.4.2: CLEAR's spare flip-flop joins the APB clock's chain 8 in both grades, between two flip-flops of its own clock leaf, with its scan input, output and enable, so chain 8 grows by one cell and its inversion parity flips. In ``vxu_t4`` and ``vxu_c`` CLEAR was synthesized as a register and scanned from the start.
     - ``make check-scan`` on each grade's final netlist shifts all nine chains through at their recorded length and parity (chain 8: 62 cells in ``vxu_1g1``), and its self-test refuses a chain trace that leaves the spare out; ``make check-chains`` traces chain 8 through CLEAR and refuses a layout whose chain skips it; signoff-34, signoff-35 (F2)
   * - **C7** Enabling the counters' clock gates through their test-enable pin, as ``scan_en`` OR-ed with the clearing strobe, gives the same function, because the ICG takes the OR of its two enables. It contradicts "Lousada-VXU specification, Clocks, resets and test" and the interface's port table, which make ``scan_en`` the test enable of every clock gate, and the pin then carries a functional enable that must be timed as one.
     - minor
     - Not taken. The change enables the counters' clock gates through their functional enable logic: every pin of the clk reset inside that logic moves to reset-or-clear, so the test-enable pins stay on ``scan_en``.
     - The APB block with that form is proved equal to the RTL with ``scan_en`` free (NOT-EQUIVALENT with the clear left out of the gates), and the whole bench gives the same results on it.
   * - **C8** At its copy edge a clearing snapshot copies the counts before the edge and restarts every counter from the event at that edge, with RETRIES counting a retry, ERRORS_n a retry that checker *n* marked, and UNCORRECTABLE its own event. A plain snapshot keeps counting. Saturated counters copy as FFFF and restart at 1 with an event at the edge and at 0 without. One event at each of 81 edges around the copy edge was counted exactly once.
     - none
     - The design meets the interface here.
     - ``clear_basic``, ``edge_event``, ``edge_sweep`` and ``saturation`` pass, and fail on release 1.4 and on the copies that drop the edge's event, count ERRORS_n without a retry or leave the clear out of the gates.
   * - **C9** A snapshot write while BUSY is ignored either way. A clearing write during a plain request clears nothing, and a plain write during a clearing request leaves the clear in place. Every accepted request loads CLEAR, so a plain request right after a clearing one clears nothing, bit 2 without bit 0 requests nothing, and bit 2 reads 0.
     - none
     - CLEAR is held with its request and cannot apply to a later one.
     - ``busy``, ``back_to_back``, ``bit2_alone`` and ``readback`` pass, and fail on the copies that take writes while BUSY, keep CLEAR set, request on bit 2 alone or read CLEAR back.
   * - **C10** An APB reset that acts before the request is raised withdraws it, and nothing is cleared. Raised one ``apb_pclk`` cycle before the APB reset acts, the request is taken at 1.0 GHz 7.87 ns before the reset and clears, and a clear taken before a later APB reset stands. A clearing write while the APB side sees a clk reset is ignored. A clearing request raised while the clk domain is already in reset is withdrawn once the APB side sees the reset, and its CLEAR, which stays in the register until the next accepted write, applies to no later snapshot.
     - none
     - The design meets the interface here, at the specified clocks (see C3 and C4).
     - ``apb_reset`` and ``clk_reset`` pass, and fail on the copies in which the APB reset or the clk reset leaves the request in place.
   * - **C11** REVISION reads 0x00010401, and a write to it completes without ``apb_pslverr`` and changes nothing.
     - none
     - As specified.
     - ``revision`` passes, and fails on release 1.4, which reads 0x00010400.
   * - **C12** No run of the testbench writes SNAPSHOT bit 2, so the sign-off's coverage and mutation runs do not reach the clearing logic. The testbench also still expects 0x038 to be unmapped, so ``test=apb`` fails on releases 1.4 and 1.4.1 alike.
     - minor
     - Fixed. ``test=clear`` writes bit 2 in both grades' bench lists, and ``test=apb`` reads REVISION at 0x038 and no longer takes it as unmapped.
     - the testbench's 12 runs on both releases
   * - **T1** A metal-only change had no way to tell software which layout it runs.
     - minor
     - REVISION at 0x038 (bits 23:16 major, 15:8 minor, 7:0 metal), each bit on a tie cell of its own beside the read multiplexer, kept through synthesis (one load a tie) and layout. Release 1.4 reads 0x00010400.
     - ``test=apb`` (value, no slave error, writes ignored, after either reset and inside a clk reset), equiv and rtl in signoff-15 and signoff-16
   * - **T2** Neither layout had spare cells.
     - serious
     - The spare plan from release 1.3's layouts alone (the specification's section "Spare cells and the REVISION register"): 720 spares of 14 kinds by the logic's mix and 48 ties in 24 groups on a grid, placed after global placement and fixed. ``make spares`` fails beyond 25 um.
     - ``make spares`` in signoff-15 and signoff-16 (20.2 um worst), ``spares-selftest``
   * - **T3** Both grades needed a new base with every limit and goal held, and a way to show later that a rebuild is that base.
     - serious
     - Both grades laid out again at the same outline, pins and straps. runs/base.csv holds the SHA-256 of each grade's final DEF and GDS, and the GDS carries no dates, so a rebuild gives the same bytes.
     - signoff-15, signoff-16; the base rebuilt by release 1.4.1's closing runs matched both digests (base-check)
   * - **T4** Release 1.4 had to be closed from one clean checkout.
     - serious
     - ``make GRADE=1g1 signoff`` and ``make signoff`` with ``--record``, then the release run. The clock-gating own check failed on the first unused spare flip-flop, whose clock pin is tied; it now leaves them out (a22f21b) and passes on both 1.4 layouts.
     - signoff-15 (PASS), signoff-16 (OPEN, power goal alone), release-6 (PASS, release true)
   * - **T5** Once a counter saturates it tells nothing until the whole slice is reset.
     - minor
     - Release 1.4.1: SNAPSHOT bit 2 (CLEAR) with bit 0 clears the counters at the copy edge, the event at that edge counted from zero. Specification, interface, RTL and the testbench's ``clear`` run (written from the specification), then the review C1 to C12.
     - ``test=clear``, ``make review-clear`` and its self-test
   * - **T6** The change had to be made in metal alone, from the spares.
     - serious
     - ``eco/clear_patch.py`` maps it onto 38 spares of each grade and moves REVISION bit 0 to a TIEHI; the metal-only stage routes only the touched nets. No cell is added, moved or resized, and no fill moves.
     - frozen check in signoff-19 and signoff-20 (0 cells added, removed, resized or moved; 95 and 220 nets routed again; M8, M9, V7, V8, pins and outline unchanged)
   * - **T7** Release 1.4.1 had to be signed off on the rebuilt base.
     - serious
     - The same commands from one clean checkout of a84f9ba, which rebuilds each base from edcaf9c, checks its digests and its patch, and applies it. The first closing runs (signoff-17, signoff-18 on a22f21b) found mutant 94 surviving by chance and fill cells in the changed netlist; e7bf808 (a reset sweep in ``reset_clk``) and a84f9ba fixed both.
     - signoff-19, signoff-20, release-7
   * - **T8** Mutant 109 (the add pipe's check tag compare in retirement stuck at 1) survived the bench.
     - minor
     - ``make formal`` proves by k-induction that after a reset the add pipe's check port carries only the staged entry's tag, so the mutant changes no output; the proof fails as it should on three broken variants. The mutation check still counts it as a survivor.
     - ``make formal`` (in CI), "Lousada-VXU verification, Proof for the check-port-2 tag compare stuck at 1"
   * - **T9** The two grades weighed power over different cycles (from 544 and 554).
     - minor
     - The workload's steady window starts at cycle 560 in both grades.
     - ``test=workload``; 48.34 and 53.69 mW on the same cycles (signoff-16, signoff-15)
   * - **T10** The documents had to cover both releases and the next change.
     - minor
     - README status per grade and release, the spare plan and REVISION in the specification, the views between 1.4 and 1.4.1 in the integration notes, and the runbook "Lousada-VXU metal-only changes".
     - this table and runs/release.rst

   * - **D1** Utilization rises in an outline sized for 48%. The macros grow from 2,107 to 2,528 um2 and the channels grow with the columns, all out of the strips above and below them.
     - serious
     - The specification derives the derivative's figure from the block's placement and measured channel density: 47.9% of the rows outside the channels, held by the floorplan check to 46% to 50%. The first placement's congestion map is compared with the block's.
     - ``make VARIANT=t4 check-floorplan`` (48.1%, in CI), place-t4-1 (crossbar rows 4 overflowing gcells against the block's 14)
   * - **D2** The outline-growth fallback could not be taken. One more row breaks the 17,400 um2 limit, and a taller or wider die no longer fits the block's place.
     - serious
     - No fallback: the outline, every shared pin and the edge straps stay, the north and south halos stay 1.08 um, and the load and store pins over column A keep their places.
     - the die-area goal of ``vxu_t4`` (17,379 um2) in the derivative's sign-off; ``make VARIANT=t4 compare-lef`` (436 of 436 pins in the same shapes); the pin stage stops if any pin moves
   * - **D3** Nothing would show that the two-thread function is unchanged, and the plan placed CLEAR in the derivative only.
     - serious
     - At ``THREADS`` 2 the thread ports stay scalars, UNCORRECTABLE_LAST bit 25 and REVISION bits 31:24 read 0, and both tops share one body. Each grade's equivalence check compares its unchanged release 1.4.1 layout with the synthesis of the current RTL. CLEAR is in both variants' RTL.
     - equiv and rtl of both grades in their closing runs; ``test=apb`` and ``test=repair`` at two threads
   * - **D4** Nothing verified the derivative: the bench instantiated ``vxu`` and kept one thread bit, so no run reached threads 2 and 3.
     - serious
     - One bench for both variants, selected by ``VXU_THREADS``, with the model at four threads, random runs that pair partner threads (0 and 2, 1 and 3) on one register, and directed lookup, repair and UNCORRECTABLE_LAST cases in threads 2 and 3.
     - the twelve runs of ``design_t4.json`` (``make VARIANT=t4 bench``, in CI), "Lousada-VXU verification", Four-thread derivative
   * - **D5** The 128-word wrapper hung on a define whose fallback silently aliased threads 2 and 3 onto 0 and 1.
     - minor
     - The define has no default, so a build without it stops at the first instance. Both design files give it.
     - the linter and every simulator stop with an undefined macro when the define is left out; the derivative's bench catches aliasing
   * - **D6** The plan for the derivative's skew had no mechanism and no check.
     - serious
     - The SRAM gates are lifted one at a time, and a lift that makes any register later by more than half the window is taken back (the first tree had 128 ps of skew from two lifts on one leaf). The own clock-tree check holds the derivative to 65 ps at SS.
     - ``make VARIANT=t4 check-clock-tree`` in the derivative's closing run; layout-t4-1
   * - **D7** ``make formal`` no longer read the two-thread RTL, which now includes the shared body.
     - minor
     - The formal runs copy ``rtl/*.vh`` with the files and take the design's defines.
     - ``make formal`` (six runs as listed, in CI)
   * - **D8** The new minimum ``rst_n`` width is sound, but the bench's shorter resets and row C4 disagreed with it.
     - minor
     - The interface now says that the ``clk`` domain takes any pulse that its synchronizer samples, and that the APB side sees the reset only from two ``apb_pclk`` periods on, so the bench's shorter resets test the ``clk`` side within the interface. C4 is closed by the minimum.
     - ``min_clk_reset`` and the listed miss ``short_clk_reset`` (``make review-clear``, in CI)
   * - **D9** Four REVISION ties of the derivative drove nothing, because the read register dropped bits 29:26.
     - minor
     - The derivative's read register keeps all 32 bits. Synthesis gives each of the 32 ties exactly one load, and placement now keeps every REVISION tie apart (see D13).
     - the derivative's synthesized netlist (one load on each of ``u_apb.u_revision.gen_bit[0]`` to ``[31]``); ``test=apb`` reads 0x01010500
   * - **D10** The specification's column figures were not the flow's (100.8 against 100.99 um).
     - minor
     - The specification gives the flow's 100.99 um columns, 2.42 um above and below.
     - the floorplan check's column height and centring (100.99 um, 2.42 um each side)
   * - **D11** The crossbar's rows are the densest, and the cells from the lost strips had no stated place.
     - note
     - Confirmed: they move west, and the crossbar's rows rise from 49.3% to 52.9% (derived 53.3%). The floorplan check reports those rows on their own and holds them to 54%. Their congestion is lower than the block's.
     - place-t4-1; ``make VARIANT=t4 check-floorplan``
   * - **D12** Parts of the documents described two threads only.
     - note
     - The specification, interface and verification document give each variant's figures where they differ.
     - this release's documents
   * - **D13** Found while closing D9: placement repair let neighbouring tie cells serve each other's loads, so REVISION bits shared tie cells (17 of the derivative's 32 ties went; in the block's released layouts bits 11 to 15 share one TIELO and 17 to 23 another in the 1.0 GHz grade).
     - minor
     - The derivative's placement keeps the REVISION ties from repair. The block's layouts are frozen at release 1.4.1 and keep their shared ties; a metal-only change still flips any one of those bits by moving its own load pin to a TIEHI, such as a spare group's.
     - the derivative's final netlist (each REVISION bit's load on its own tie net); the two-thread layouts are listed as noticed in the README

   * - **E1** The height was to be judged on placed timing, which the configuration's own +50 ps goal would refuse, and slack at placement misleads where the channels fill.
     - serious
     - A height is accepted only with +50 ps of setup at SS after the tree and after global routing with its repair, and the repair there aims at +50 ps. At 333 rows a repair to zero left +35.4 ps on global routes after +67.1 ps after the tree (groute-c-2), which the rule refused.
     - ``make VARIANT=c global-route``: +105.8 ps at 332 rows (groute-c-4)
   * - **E2** A power goal of the block's own 48.4 mW would be met or missed by layout noise.
     - serious
     - The goal is 48.6 mW, the block's figure with the spread of its own layouts (48.22 to 48.39 mW). The margin stays narrow, and closure must keep it.
     - ``signoff/vxu_c.toml``; 48.47 and 48.58 mW in the trial layouts (ir-c-1, ir-c-2); 48.34 mW in the released layout, 0.26 mW under the goal, after the repair of late paths alone (E14; signoff-25, release-9)
   * - **E3** Rows were counted in the die, where the flow counts them in the core.
     - serious
     - The range is 332 to 352 core rows (a die of 91.8 to 97.2 um); the flow sets core rows, and the floorplan check holds the chosen 332 rows and the block's margins. The locked limits' comment still speaks of "360 rows of height"; the goal's value, 15,650 um2, is the right one.
     - ``make VARIANT=c check-floorplan`` (core 158.76 x 89.64 um in 332 rows, die 160.92 x 91.8 um)
   * - **E4** Congestion was to be judged in the crossbar's rows alone, while column A's ends carry the load and store pins' nets.
     - serious
     - flow/congestion_regions.py counts overflowing gcells over the whole core, in the crossbar's rows, at each column's ends and elsewhere, from every placement's and global route's congestion report, and the runs record all four.
     - place-c-1 to place-c-22 in runs/height-c.rst (332 rows: 8, 8 and 1 over the core, at most 3 in the crossbar's rows)
   * - **E5** The bump ranking's 10 um steps missed the worst alignments: with both bump grids moved 1 um east, the east column of VSS bumps leaves the die and copy C's lowest macro dropped 2.11% at 333 rows (the block 1.91% and ``vxu_t4`` 1.76% at the same alignment).
     - serious
     - The ranking also takes every shift just after a bump column or row has left the die over its east or north edge. Column C's macros take denser M6 and M7 straps joined to M8, which took that drop to 1.94% on the trial layout's power before the layout was rebuilt. Pads that move across a strap within the 10 um step are ranked by the finer ranking (E13).
     - ir-c-2: at 332 rows VSS 1.95% at the worst alignment (bumps moved 1.02 um in x), VSS 1.89% and VDD 1.83% at the next two, in the sign-off command's checks; the released layout in runs/closure-c.rst
   * - **E6** Nothing held the chosen outline: the die-area goal admits 352 rows, and the floorplan check took its rows from make's ROWS, so a 348-row placement passed it.
     - serious
     - The floorplan check holds ``vxu_c`` to its chosen 332 rows whatever ROWS says, and refuses the 348-row placement ("core 158.76 x 93.96 um in 348 rows, the block's width and the chosen 332 rows"). The lock of the closing part holds the chosen outline as the die-area goal, at most 14,780 um2 (333 rows give 14,816).
     - ``make VARIANT=c check-floorplan``; the 348-row placement refused; the goal check of signoff-25 (14,772 um2)
   * - **E7** The choice of 333 over 332 rows rested on one placement with a gcell of margin, while single placements a row apart scattered from 1 to 28 gcells, and its records were not yet in the repository.
     - serious
     - Each height is now judged on three seeds of the placer and meets (a) only if all three do. With the denser straps over column C, 332 rows overflow in 8, 8 and 1 gcells and 333 rows in 25, 14 and 8, so 332 rows are chosen. Every placement, global route, trial layout and IR run is in runs/height-c.rst and runs.csv, with the congestion pictures.
     - place-c-20 to place-c-25
   * - **E8** The derivation took channel A's fill as the same at every height, but it falls from 36% at 332 rows to 32% at 352, and its own figure at 352 rows lay below the check's band.
     - minor
     - The specification's table gives the utilization measured at four heights with the same settings, and the floorplan check's bands are those of the chosen 332 rows (58.4%, 52.0%, 36.1% measured).
     - ``make VARIANT=c check-floorplan``; "Lousada-VXU specification", Shorter-outline derivative
   * - **E9** The trial tree lost the block's SRAM clock advance: 13 of the 18 SRAM clock pins arrived 6 to 12 ps after the registers' mean at 333 rows.
     - minor
     - Decided from the paths: the read paths keep over 440 ps and the write paths over 140 ps at SS, and an advance of 15 ps (a buffer of its own for six SRAM gates) took no hold cells off the SRAM inputs and drew 0.02 mW more, while one buffer up puts a macro 32 to 43 ps ahead. ``vxu_c`` clocks its macros with the registers' mean, and the specification gives the reason and the arrivals (mean 259.3 ps against 258.7 ps at SS).
     - layout-c-3, layout-c-4 and signoff-25 in runs/closure-c.rst; ``make VARIANT=c sram-paths``
   * - **E10** The specification said ten rows lie beyond each column's halo; there are six.
     - minor
     - Corrected: the columns stand 2.76 and 2.72 um from the core's edges at 332 rows, six rows beyond each halo.
     - the floorplan check's centring line
   * - **E11** The bench instantiated ``vxu`` and expected its REVISION, so it could not run on ``vxu_c``.
     - serious
     - The define ``VXU_C``, which ``design_c.json``'s bench sets, puts ``vxu_c`` in as ``dut`` and changes one expectation, REVISION 0x02010600, in the ``apb`` run (at reset, through ``paddr[1:0]``, after three writes, in a ``clk`` reset and after an APB reset); the review bench's ``revision`` test takes the same define. A copy whose variant field reads 0 fails the ``apb`` run and the review bench's ``revision`` test.
     - ``make VARIANT=c bench`` (12 of 12, in CI), ``make VARIANT=c review-clear`` and its self-test; ``vxu``'s and ``vxu_t4``'s 24 run logs unchanged but for times
   * - **E12** The mutation check's survivors on ``vxu_c`` needed a test or a reason.
     - minor
     - No new bench test: the four survivors (92, 100, 103, 107) are the block's, stored check state that no port shows, and each fails the white-box checks when applied by hand. The check-port-2 tag compare stuck at 1 is proved unreachable on ``vxu`` and ``vxu_t4`` by ``make formal``.
     - ``make VARIANT=c function`` (30 of 30, 16 of 20), ``make VARIANT=c check-whitebox``, ``make formal``
   * - **E13** The 1 um ranking of the closing layout found VSS 2.15% at copy C with the bumps moved 1.02 um in x and 34 um in y, between two 10 um steps: the sign-off command feeds each bump at one point of each M9 strap under its pad, and a bump between two M8 straps of its rail fed the mesh along M9 alone.
     - serious
     - ``vxu_c``'s M8 straps are half as wide at half the pitch, the same metal, so that no bump lies more than 0.875 um from one; the M9 straps and pins stay. The finer ranking is part of every whole sign-off run (``make ir-fine``). The released layouts of ``vxu_t4``, ``vxu`` and ``vxu_1g1`` keep the block's M8 and are listed where they exceed 2%.
     - signoff-24 (2.1509% by the sign-off command); ir-c-3 and the release runs (worst 1.91%); runs/release.rst for the other configurations
   * - **E14** The repair after the tree, aiming at +50 ps, resized 7,239 cells (5,239 up) although the tree had left +60.6 ps: with a margin the router's repair sizes every cell together.
     - minor
     - ``vxu_c``'s repairs after the tree and on global routes change the cells of late paths alone (3 and 11 cells), which saved 0.12 mW in the workload and left +111.4 ps at SS. The goal and the margin stay.
     - layout-c-3 and layout-c-5 in runs/closure-c.rst; signoff-25
   * - **E15** ``make VARIANT=t4 review-clear`` ran the review bench on ``vxu``, and any variant but ``c`` fell back to it.
     - minor
     - The bench selects ``vxu_t4`` through ``VXU_THREADS`` as the testbench does, and each variant's file list is made from its design file; a design whose bench sets no define for its top stops the run. Release 1.4's RTL has no four-thread top, so on ``vxu_t4`` the self-test reports that case as not applicable and its REVISION expectation was checked by hand on a damaged copy.
     - ``make VARIANT=t4 review-clear review-clear-selftest`` (73 of 74 checks, ``short_clk_reset`` the listed miss; 10 of 10 cases refused), in CI
   * - **F1** The frozen table could not hold M9, and nothing held the supply pins. The frozen check counts each via's shapes on the metals it joins, and every V8 array moves with the new M8, so ``layer/M9`` would fail; taking M9 out leaves the straps unguarded, because ``keep = pins`` passes over supply ports. The layer comparison counted via pads the same way and would refuse the V7 and V8 pads.
     - serious
     - M9 is left out of the frozen table with that reason (so is every layer, since the rerouted nets' V1 pads change M1 as well), and the table keeps the base layers, pins and outline against the start. ``make compare-abstract`` compares the new abstract's outline and pins, the M9 supply straps among them, with an abstract of the start, and ``flow/layer_diff.py`` reports wires apart from via pads by layer and net: no M9 wire changes, supply wires only on M6 to M8 and supply vias only on V5 to V8.
     - the frozen check of signoff-34 to signoff-36; ``make compare-abstract`` (436 of 436 pins, the LEF byte for byte the start's) and its self-test (a narrowed VSS strap and a missing VDD strap refused); ``make layer-diff`` and its self-test (ten damaged DEFs refused, an M9 wire moved among them)
   * - **F2** The project's scan checks would refuse CLEAR once it is on a chain: the scan shift check dropped every spare flip-flop from the scan cells, and the floorplan check's chain trace stopped at a spare.
     - serious
     - Both leave out only spare flip-flops that no chain contains. The floorplan check runs on a final layout with ``floorplan_only=scan`` against that layout's chain trace (``make check-chains``).
     - ``make check-scan`` and ``make check-chains`` on each grade's final layout, each with a self-test case that refuses a damaged chain (``owncheck_scan_spare_dropped``: chain 8 does not shift; ``chains_spare_bypassed``: chain 8 has 61 cells against 62 recorded)
   * - **F3** The fallback levers could not reach the part of the drop they were for: the finer M8 keeps the same metal, wider M8 has no room at 2.5 um, and "V7 wherever M7 has room" was already the trial's own rule, while the denser M6 and M7 over copy C, which took ``vxu_c`` from 2.11% to 1.94%, was deferred.
     - serious
     - The mesh takes both of ``vxu_c``'s fixes from the first trial: the finer M8 and the denser M6 and M7 over copy C wherever the routed layers leave room. Wider M8 is dropped; the levers left are denser V8 and the same straps over copy B. None was needed.
     - ir-mesh-1 (M8 alone, VSS 1.84% at the 1 um ranking's worst) and ir-mesh-2 (both, 1.61%) on ``vxu_1g1`` in runs/mesh-1.rst
   * - **F4** The trial on the 1.1 GHz grade decided only for that grade: where V7 fits depends on each layout's own M7 routes.
     - minor
     - The trial chose the rule (a V7 array of the base's rule cut to the crossing lies inside the 0.288 um M7 strap, so every crossing takes one), and each layout builds its own mesh and is ranked before its signal change is routed, with the V7 count of each rail recorded.
     - ir-mesh-2 to ir-mesh-4 (``make mesh-rank``): V7 on 1,271 of 1,271 VDD and 1,344 of 1,344 VSS crossings in both grades, 1,280 and 1,344 in ``vxu_t4``
   * - **F5** The layer comparison's rule would refuse the router's own moves: the ECO stage routes the whole design, and release 1.4.1's 1.0 GHz grade rerouted 220 nets for a patch that touched 88.
     - minor
     - Nets that the router moved to make room are listed apart (``nets_moved.txt``), each with its connections unchanged, and their number is held to at most 40.
     - ``make layer-diff`` (1, 1 and 0 nets moved in ``vxu_1g1``, ``vxu`` and ``vxu_t4``) and its self-test (a moved-net count over the bound and a net with other connections refused)
   * - **F6** The list of views that a core must take again was wrong: the abstract bloats M8 into one obstruction, so the LEF does not change, while the netlist and the scan description do, and chain 8 grows by one cell with its inversion parity flipped.
     - minor
     - The integration notes give the views of releases 1.4.2 and 1.5.1 as for release 1.4.1, with the new chain 8 row.
     - "Lousada-VXU integration notes", Releases 1.4.2 and 1.5.1; ``make compare-abstract``
   * - **I1** A fault at target 6 was used up by an operation that failed another check. The head point took the flip for every entry that writes a register or stores, checker 6 judges only an entry that passed every other check, and the flush then reported the fault resolved: with target 6 armed, a LOAD whose data cycle had ``load_valid`` low was retried once, DONE set and ERRORS_6 stayed 0. R8's re-arming covered a fault discarded by another operation's retry, not one taken by the failing operation itself.
     - serious
     - A took flag beside the injected flag records a take at the head point, and when that head fails another check its flush reports the fault discarded, so the ``clk`` side arms it again. In the layouts, a spare flip-flop and six or seven spare gates, on a scan chain ("Lousada-VXU specification", Target 6 mend of releases 1.4.3, 1.5.2 and 1.6.1).
     - ``test=inject_head`` (in the ``errors`` run), which fails on the RTL before the mend; the equiv check of each configuration's closing run
   * - **I2** The first patch took spares that release 1.4.1 had already used in the grades, because the generator knew only the spares of its own patch, and so cut CLEAR's logic.
     - serious
     - A spare counts as free only when it drives nothing and reads only tie cells; the patches say how many were in use (38 in each grade).
     - the structure check (five undriven pins) and the equiv check (144 registers' next states, the counters') refused that draft; ``make inject-patch``
   * - **I3** The patch's generator took a net for ``flip_head & head_counts`` that was ``flip_head`` alone in ``vxu_1g1``, and a net for stage in ``vxu_c`` that was not the hold multiplexer's select: on uniform random register states a wide OR is nearly always true, and a rare difference is never drawn.
     - serious
     - The states now come in five bands of density from 1/16 to 15/16, and among the matching nets the one fewest cells from the register that it feeds is taken. Equivalence with the mended RTL's synthesis decides.
     - the equiv check, which left the took flag without a partner in both drafts and passes on all four final patches
   * - **I4** The first routed patch read the retirement parity error, the latest signal of the retirement decision, and left +2.6 ps through the changed nets of ``vxu_1g1`` on the flow's extraction.
     - minor
     - The patch reads ``entry_failed``, which arrives before the parity error, and feeds ``flush`` through one AND2 as the old next state did through a NOR2.
     - the metal-only stage's report of the changed paths (``timing_changed.rpt``) and the closing runs' slack check
   * - **I5** The interface's error-injection text said that the operation that takes a fault ends it by its retry or retirement, which at target 6 was the old behaviour.
     - minor
     - "Lousada-VXU interface", Error injection, states the target 6 case.
     - ``test=inject_head``
   * - **J1** The repair merge's choice between copies B and C was never tested. Every repair damaged one copy, where the two good copies hold the same byte, or all three with the same bit, where copy A is taken. Taking copy B's byte when it is bad (the ``good_b`` condition in ``vxu_retire`` inverted) passed every run.
     - minor
     - The ``repair`` run ends with six repairs of a register that is bad in two copies and good in the third, each copy good twice. The RTL is unchanged.
     - ``test=repair`` and ``make check-bench-mutants`` (``tests/cases/bench_repair_merge_b_inverted.sed``)

R10 is settled by the clock-tree run cts-1 and the whole sign-off run signoff-1: the trunk ends above every clock gate, and skew is 30.3 ps with the gated and ungated registers and the SRAM clock pins counted (34.3 ps by the project's own check at every corner).
R12 is settled by place-8: 1,148 nets have pins on both sides of column A, 430 of them on macro pins, and global routing leaves no overflow beyond the real tracks, so the columns stand.
R9 is settled by grid-1 and signoff-4: the macros' ports are clocked through clock gates, so they draw 3.3 to 5.0 mW in the workload, never below 3 mW, and with M9 straps at half the M8 pitch the drop is 1.56% (VDD) and 1.32% (VSS).
H1 is settled by grid-2: at any of the 16 ranked alignments the drop is at most 1.52%, so the integration notes carry no condition on the core's bumps.

The clearing snapshot's bench was run on release 1.4.1 at three clk periods and on release 1.4.

=====================  ============  ==================================================
RTL                    clk period    result
=====================  ============  ==================================================
release 1.4.1          1 ns          57 of 59 pass, ``power_up`` (C1) and ``short_clk_reset`` (C4) fail
release 1.4.1          2.5 ns        59 of 59 pass
release 1.4.1          5 ns          58 of 59 pass, ``clear_crossing`` (C3) fails
test-enable form (C7)  1 ns          the same 57 of 59 as release 1.4.1
release 1.4            1 ns          38 of 58 pass, 20 fail
=====================  ============  ==================================================

Release 1.4 fails ``revision``, ``clear_basic``, ``edge_event``, ``edge_sweep``, ``saturation``, ``busy``, ``back_to_back``, ``apb_reset`` and ``short_clk_reset``, and has no CLEAR register for ``clear_crossing`` to watch.
The bench forces the counters' event inputs at the APB block, so that an event can be placed at the copy edge, and it takes the copy edge from the block's capture strobe, because the interface does not fix it.
Not checked: timing and routing of an engineering change (C5 leaves nothing to route), test coverage with the tester's patterns, and gate-level simulation of release 1.4.1.
