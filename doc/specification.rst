Lousada-VXU specification
=========================

Lousada-VXU is the checked 128-bit vector execution slice of the mainframe core.
There is one slice per core, hardened flat on ASAP7 as the block ``vxu`` and timed for 1.0 GHz at the slow corner.
A second speed grade of the same RTL, outline and pins is timed for 1.1 GHz (a ``clk`` period of 909 ps) and released as 1.3, with its own configuration ``vxu_1g1``, synthesis and layout.
Two derivatives share the RTL: ``vxu_t4`` for a four-thread core (release 1.5) and ``vxu_c``, the two-thread slice in a shorter outline (release 1.6), each described in its own section below.
It takes one decoded operation per cycle from the issue unit, reads up to three source registers from three copies of an SRAM register file, and executes the operation in a permute pipe or an add pipe.
Every result waits in a working file of flip-flops until its check has passed, and then retires in order into the register file or onto the store port.
A failed check stops retirement, discards everything in flight and raises retry to the core's recovery unit.

Everything seen at the ports and the APB registers is fixed in "Lousada-VXU interface", and this document does not repeat it.
Figures that are not yet measured are marked as plan estimates.
Measured figures go into the run records and the README's table as the flow reaches them.

Overview
--------

An operation arrives on the west edge, where its fields are registered.
At the end of its issue cycle it takes an entry at the tail of the working file.
In the next cycle each used source is looked up in the working file, and a used operand that the lookup does not find is read from its register-file copy (copy A serves operand A, B serves B and C serves C).
In the cycle after that each operand register takes the working-file word when the lookup found a newer result, and the SRAM word otherwise.

The operands then enter one of two pipes.
The permute pipe holds the byte crossbar (any of the 32 bytes of A and B to each of the 16 result bytes), the bit shifter and the parity predictor, and also carries MOVE, LOAD and STORE.
The add pipe holds the element-split binary adder, the 31-digit packed-decimal adder and the residue and sign checkers that watch them.
Each pipe has its own write port into the working file.

The retirement stage takes the oldest entry once it is written and checked clean.
It writes the word into all three register-file copies at one edge, or drives it onto the store port for a STORE, and raises the completion.
A failed check at the head flushes the working file and both pipes and raises ``retry_valid``.
The APB block runs on ``apb_pclk`` and holds the checker enables, the error injection and the counters.

On the die the nine SRAM macros stand in three columns near the east edge.
The crossbar and the working file take the middle of the core, where the wiring is densest, with the adders beside them.
Control, retirement and the APB block sit along the west edge by their pins.

Pipeline
--------

Cycle 0 is the cycle at whose end the issue transfer takes place.
``W`` below is the cycle at whose end the result is written (5 for the permute pipe, 6 for the add pipe).

=======  ========  ==============================================================================
cycle    stage     work
=======  ========  ==============================================================================
0        IS        issue fields registered at the west edge, entry allocated at the tail
1        RF        working-file lookup registered as one-hot selects, SRAM reads for the used operands that it does not find
2        OS        SRAM data out, working-file read ports 1 to 3, operand registers A, B and C, load data registered at the south edge
3 to 5   P1 to P3  permute pipe with operand and load parity checks, crossbar in two levels, shifter and parity prediction, written through write port 1
3 to 6   A1 to A4  add pipe with operand parity checks and residues, adder, decimal correction and sign, result parity and residue, written through write port 2
W + 1    CK        every check of the entry is final, head word read into the retirement register
W + 2    RT        retirement parity checked, SRAM copies written (or store port driven) and completion registered at the end of the cycle
=======  ========  ==============================================================================

The latency counts the issue cycle through the cycle at whose end the result is in the working file, so it is 6 for the permute pipe and 7 for the add pipe.
Both are within the seven cycles that the core allows.
A permute operation completes in cycle 8 at the earliest and an add in cycle 9, as "Lousada-VXU interface, Completion and store" states.

The working file needs two write ports because the pipes have different lengths.
An ADD issued in cycle 0 is written at the end of cycle 6, and a MOVE issued in cycle 1 is written at the end of cycle 1 + 5, which is the same edge.
Stalling the MOVE instead would cost throughput in every mixed stream.

There is no bypass other than the working file.
The issue unit issues a consumer no earlier than the cycle after its producer's write, which is 6 cycles after a permute producer and 7 after an add producer.
For example, ADD r1 issued in cycle 0 is written at the end of cycle 6.
SUB r2 = r1 - r3 may be issued in cycle 7, finds r1's entry in its RF cycle 8 and reads it in cycle 9, even though the ADD retires at the end of cycle 8.

Working file
------------

Each entry holds the 144-bit result word and a tag.

===============  ====  ==================================================================
field            bits  meaning
===============  ====  ==================================================================
data             144   128 data bits and 16 byte parity bits
allocated        1     the entry belongs to an operation in flight
written          1     a pipe has written the result
checked          1     every check of the result is final
newest           1     the entry is the newest producer of its register (see below)
error            8     operand parity of A, B and C, load, parity prediction, binary residue, decimal residue and decimal sign
sources          15    the three source registers, for register repair
from-SRAM        3     each operand came from the register file, not the working file
has-destination  1     the operation writes a register (not STORE and not reserved)
store            1     the word leaves on the store port at retirement
thread           1     thread of the operation
register         5     destination register
status           4     DINV, DOVF, CARRY and ILLEGAL for the completion
injected         1     the operation took an injected fault
===============  ====  ==================================================================

Read ports 1 to 3 serve the operand registers through the one-hot selects from RF, and read port 4 serves retirement.
The retirement parity error (checker 6) is not held in the tag. It is found on the word in the retirement register, and only for an entry that passed every other check and writes a register or a store.
A fault injected at target 6 is flipped into the word as the entry is staged into the retirement register, and a flag beside the entry's injected bit records that it was taken there.
When such an entry fails another check, checker 6 never judges the fault, so its flush reports the fault discarded rather than resolved, and the ``clk`` side arms it again for the next entry that writes a register or a store.
Allocation and retirement go in order around a circular buffer of ``WF_DEPTH`` entries.
Each entry's data registers sit behind a clock gate enabled by the entry's write.

``WF_DEPTH`` was planned at 12, and 8 to 16 is allowed.
An add holds its entry from the end of cycle 0 to the end of cycle 8, so at one operation per cycle eight entries are in use after every edge.
The register that drives ``issue_ready`` decides in cycle n whether a transfer may take place at the end of cycle n + 1.
At that point it does not yet know whether a transfer happens at the end of cycle n, and it does not count on retirements that are still being decided.
It needs one entry for the transfer it allows and one for the transfer it cannot see yet, which makes 10 entries the practical minimum.
The trial synthesis sets ``WF_DEPTH`` to come nearest the planned 48,000 cells, never below the depth at which the workload run still retires one operation per cycle.
No depth from 8 to 16 comes near 48,000 cells (the first placement record in runs/ gives the counts), so ``WF_DEPTH`` is 16, the depth nearest the plan.

Ordering rules
~~~~~~~~~~~~~~

The working file keeps these rules, and the pipeline model checks them.

#. A lookup in RF sees every entry allocated before the reading operation and not yet freed, including an entry that retires at the end of the same cycle.
   It never sees the reader's own entry.
#. An entry is freed at the edge at which its word is written into the SRAMs.
   An operation whose RF cycle comes after that edge reads the SRAM and gets the new word.
#. A freed entry keeps its data until its next owner writes it, which is at least five cycles after the next allocation.
   An OS read of an entry selected in RF is therefore safe even when the entry was freed in between.
#. A used operand that finds an entry not yet written means the issue unit broke its dependent-issue rule.
   The slice's behaviour is then undefined, and the testbench asserts that it never happens.
#. When the head entry has failed a check, nothing retires.
   At one edge every entry and every operation in the pipes is discarded, ``retry_valid`` follows for one cycle, and ``issue_ready`` stays low until the pipes are empty, any repair is done and the issue unit has restarted ("Lousada-VXU interface, Retry").
#. When the failure was a parity error on an operand read from the register file, that register is repaired before ``issue_ready`` returns (see Register repair below).

The lookup needs no priority search.
Each entry has a newest bit for its destination.
At the end of the owner's RF cycle the bit is set when the operation has a destination, and at the same edge the newest bit is cleared in every older entry with the same thread and register.
A reader's lookup for a source is then the AND of the register match, allocated and newest, which is at most one entry.
Because the owner's own bit is set only at the end of its RF cycle, an operation that both reads and writes one register (ADD r4 = r4 + r5) still finds the older producer of r4 during its own lookup.
An operation one cycle younger sees the new owner, since RF cycles follow allocation order.

Retirement is staged so that the stated latencies hold and read port 4 stays off the SRAM write path.
In the cycle in which the head entry is checked, read port 4 reads its word into the retirement register.
In the next cycle the entry retires from that register when its check passed and the retirement parity of the register passes.
The SRAM write data, the store data and the completion then start from registers, and the SRAM write enable is the only late signal.
An entry that waits behind an older one is read into the retirement register in the cycle its predecessor retires, so a stream still retires one entry per cycle.

Checking
--------

Every result is checked before it retires.
The checker codes and what each compares are in "Lousada-VXU interface, Checks and retry".
This table adds where each checker sits.

=====  ===================  ====================================================================
code   checker              where and when
=====  ===================  ====================================================================
0      operand parity       P1 and A1 (cycle 3), each used operand byte against its parity bit
1      load                 P1 (cycle 3), the load register and ``load_valid`` of the data cycle
2      parity prediction    CK (cycle 6), from a copy of the permute result registered at the end of cycle 5
3      binary residue       residues in A1, result residue in A4, compare at CK (cycle 7)
4      decimal residue      digit sums in A1, result sum in A4, compare at CK (cycle 7)
5      decimal sign         duplicate sign logic beside A1 to A4, compare at CK (cycle 7)
6      retirement parity    RT, on the retirement register
=====  ===================  ====================================================================

The permute pipe writes predicted parity into the working file, so a crossbar or shifter fault shows as a byte whose data and parity disagree.
The add pipe generates parity from its result, so only the residue and sign checks guard the adders.

The binary residue is mod 15.
Because 2^8 leaves 1 mod 15, the residue of a word is the mod-15 sum of its bytes whatever the element size.
The prediction is res(A) plus or minus res(B), plus each element's carry-in and minus each element's carry-out.
Every element boundary falls on a byte boundary, so each carry counts as one.
The residues are built with end-around-carry adders, which give zero as either 0000 or 1111, so the compare takes the two as equal.
Without that, SUB r4 = r4 - r4 and 0x01 + 0xFF in a byte would retry for ever.

The decimal residue is the sum of the 31 digit nibbles mod 9, sign excluded, formed by a carry-save tree and reduced at the end.
The prediction is S(A) plus or minus S(B), with the operands' and the result's signs, corrected by one for a carry dropped on overflow.
For example +5 + +7 gives digit sum 3 on both sides, and -(10^31 - 1) + -2 needs the result's sign in the correction.
When DINV is set no residue relation holds, so the check is suppressed and the operation completes with its status.

The decimal sign checker was added after a second review.
The mod-9 check cannot see the sign, so +5 + +4 = +9 faulted to -9 passes it (both sides are 0 mod 9), and so does a C turned into E.
A separately built copy of the operand-sign, effective-operation and result-sign logic works from its own copies of the two sign nibbles.
At CK its effective operation and its full result sign nibble are compared with the main adder's, and a mismatch sets error code 5.

Every checker has its own enable from CHECK_EN, and a disabled checker never marks an entry.
An error marks the entry, and the flush happens only when the entry reaches the head.

Register repair
---------------

A single upset bit in one SRAM copy would otherwise be retried for ever, because every reissue reads the same word.
When the head failed on an operand parity error and that operand came from the register file, the retirement control repairs the register before ``issue_ready`` returns.
The repair takes four cycles. The word {thread, register} is read from all three copies at once, the three SRAM words are captured in the operand registers A, B and C (idle during a repair), each byte and its parity bit are taken from the first copy in the order A, B, C whose parity is good, the merged word is registered in the retirement register, and it is written back into all three copies at one edge.
Capturing the SRAM words first keeps their 240 ps read time out of the merge.
A byte that is bad in every copy is left as copy A holds it, and the repair is counted once, as "Lousada-VXU interface, Register repair" describes.
The recovery unit's own retry limit then ends the loop.

Memories
--------

The register file holds 32 registers of 144 bits for each thread, 64 words addressed by {thread, register} in the two-thread block and 128 in the four-thread derivative.
There are three copies (A, B and C), one for each operand port, and each copy is three ``fakeregfile_64x64`` macros behind the wrapper ``vxu_sram_64x64``.
The low macro holds bits 63:0, the high macro bits 127:64, and the parity macro holds the 16 parity bits in its bits 15:0.
Its other 48 bits are masked off on every write and never read.

Each macro's read port serves its own copy's operand, and only for an operand that the operation uses and that the working-file lookup does not find.
An operand that the lookup finds comes from the working file in OS, so the SRAM word would be dropped, and its read clock stays off.
An unused operand is neither read, looked up nor checked, and it enters the pipe as zero with good parity.
Retirement and repair write all three copies through the write ports at one edge.
A read and a write of one address at the same edge never happens, because rule 1 sends such a reader to the working file, and an assertion in ``vxu_sram_64x64`` holds every RTL simulation to it.
Register-file contents are unknown after power-up and are kept through a reset.

The macro's Liberty view gives read data 218 ps after the read clock and asks for 50 ps of setup and 50 ps of hold at every input.
The view is typical only, so its delays are derated by 10% and every figure that rests on it is an estimate.

Clocks, resets and test
-----------------------

``clk`` arrives from the core's clock spine at the southwest corner only, while the macros and most registers lie east and north of it.
A buffered trunk on M6 and M7 carries it to the middle of the register mass and ends above the clock gates.
The tree builder works below the trunk and balances gated and ungated branches together, within 350 ps of insertion delay and 80 ps of skew at every register and SRAM clock pin.
Each SRAM port is clocked through a clock gate of its own, and the 18 gates are joined to the register tree after it is built rather than given a tree of their own.
Each macro's pair of gates hangs one level or more above the registers, so that the macro is clocked about 15 ps ahead of the registers' mean arrival at SS.
That pays for part of the 50 ps of hold at the macro's inputs, and gives the read paths the same time.
The gates of the issue and load registers are lifted in the same way to about 20 ps ahead of the mean, because the input delays count from the mean and a port register that the tree clocks after it needs hold cells behind its pin.
``apb_pclk`` enters on the west edge beside the APB pins and has its own small tree.

These two advances are the tree's only useful skew, and both speed grades build the tree in the same way, for their own period.
They lie inside the targets of 350 ps of insertion and 80 ps of skew, which the project's own clock-tree check measures over every register and SRAM clock pin at three corners: 285.3 ps and 53.1 ps at SS in the 1.0 GHz grade (signoff-10) and 283.3 ps and 49.9 ps at SS in the 1.1 GHz grade (signoff-14).

Every register group with an enable is gated through ``vxu_clock_gate``, an ASAP7 ICG whose test enable is ``scan_en``.
A gate adds 50 to 70 ps at SS.
This is why the trunk must end above the gates, since gated branches hung below a hand-built tap would not be balanced, and why skew is measured at every register, gated or not.

Each pipe stage's registers sit behind one clock gate that is enabled by the valid bit of the stage before, so a stage without an operation takes no clock edge.
This covers the operand stage and the pipe input registers, the permute stages P2 and P3 and their check copy, and the add stages A2 to A4 and their check copy together with the residue registers beside them.
Some of these registers used to load in every cycle and now hold while their stage is empty.
That is safe because every reader qualifies them with the stage's valid bit, and the testbench confirms it.
The operand stage is also clocked by a repair read, so that the capture after it finds no working-file hit and takes all three SRAM words.

In the working file, each entry has a gate for its allocation fields, enabled by its own allocation, and its data gate also clocks the status, error and injected bits that arrive with the result.
The operand origins and the check errors of all entries share one gate each, enabled by the valid bits of the ports that write them, and each entry's select stays a multiplexer behind it.
Retirement gates the staged entry's fields, the completion fields, the repair address and the uncorrectable mask.
A gate's enable is timed against the gate's own clock pin, which the tree reaches 50 to 70 ps before the registers, so it must come from registers through shallow logic or have the slack for more.
Where the exact enable waits for the retirement decision, the gate is enabled by a register-only term that covers it and the decision selects behind the gate.

Each SRAM macro has two gates in ``vxu_sram_64x64``, one for the read clock enabled by the read enable and one for the write clock enabled by the write enable.
The macro's view charges 1.345 pJ on every clock edge, enabled or not, so an idle port draws no clock power behind its gate.
The macro keeps its read data and its contents without an edge, so a port needs its clock only in the cycles that it is used.
The read enables are decoded from the issue register and joined by the lookup's miss, about 15 gates from the issue register and the entries' tags, and they keep more than 100 ps at SS (``make read-ports`` reports each gate).
The write enable follows the retirement decision, about nine gates after the retirement word register, and it is the gate enable with the least slack.

Valid bits, the allocation and retirement pointers, the working file's entry flags, the state machines, the one-cycle event registers and the synchronizers stay on the ungated clock.
They are 165 of the 5,713 ``clk`` registers after synthesis, so 97.1% of them sit behind a gate (62.0% before the pipes were gated).
The project's own clock-gating check lists every ungated group with its written reason and fails on a group without one.

Each reset passes through ``vxu_reset_sync``, two flip-flops in its own domain that synchronize both assertion and release.
ASAP7's scan flip-flops have no asynchronous reset, so every register takes the synchronized reset as a synchronous reset.
``scan_mode`` bypasses both synchronizers so that the tester controls the resets.

The reset definition was corrected after a second review.
Let E be the edge at which the synchronized ``clk`` reset is asserted.
Synchronous-reset registers clear only at E + 1, so in the cycle between the two edges the retirement logic and the registered ``issue_ready`` would still act.
The synchronized reset therefore gates ``issue_ready`` low and gates off every SRAM write enable in that cycle.
The ``issue_ready`` register itself resets to 1, and the port is that register ANDed with the inverse of the synchronized reset, so the port rises in the cycle after the release edge.
A retirement at E has both its SRAM write and its completion, and none can happen at E + 1.
The plan had counted the domain in reset from E, which allowed an SRAM write without a completion and an accepted transfer that the reset then dropped.
What each domain does in reset is in "Lousada-VXU interface, Resets".

Scan is full scan with ASAP7 SDFH scan flip-flops, in 8 chains on ``clk`` and 1 on ``apb_pclk``.
The flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after a first global placement.
Once the clock tree stands, each chain takes its registers again leaf clock net by leaf net, and between leaves it prefers a step into a leaf clocked no later, because a shift between two leaves sees their skew and such steps took most of the hold cells (hold-2).
No chain mixes domains or ends on the first stage of a synchronizer.
The SDFH cells have only an inverted output, so the flow records every chain's length and inversions for the scan-shift simulation.
Shift runs at 100 MHz on both clocks.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers, with minimum delays of 0.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.
Every port of the ``func`` mode is registered at its edge, so at least 500 ps of each ``clk`` cycle remain inside the slice at 1.0 GHz.
The 1.1 GHz speed grade keeps the budgets outside in nanoseconds, since the neighbouring units' outputs do not arrive earlier, so the part inside shrinks by the 91 ps of the shorter period (right-hand column in brackets), and the scan budgets stay 40% of the period.

=====================================  =====  ===============  ===========================
ports                                  edge   budget outside   left inside (1.1 GHz grade)
=====================================  =====  ===============  ===========================
issue inputs, ``issue_restart``        W      450 ps           550 ps (459 ps)
``issue_ready``, completion, retry     W      400 ps           600 ps (509 ps)
load                                   S      500 ps           500 ps (409 ps)
store                                  N      500 ps           500 ps (409 ps)
APB                                    W      4.0 ns           6.0 ns (6.0 ns)
scan, both modes                       W      40% of period    60% of period (545 ps)
every port in ``shift``                all    40% of 10 ns     6.0 ns (6.0 ns)
=====================================  =====  ===============  ===========================

Setup is closed at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip variation on cells and nets, 30 ps of setup uncertainty and 8 ps of hold uncertainty.
The SRAM's typical-only view is derated by 10%, so its read data is taken as about 240 ps after the clock.
The two clocks are asynchronous.
Every crossing goes through a two-stage synchronizer or is held data behind a synchronized handshake, and is bounded by one ``clk`` period (909 ps in the 1.1 GHz grade).
The asynchronous resets are bounded the same way into their synchronizers.

The SRAM read data arrives about 240 ps into cycle 2, which leaves roughly 700 ps for the wire across the columns and the working-file select (plan estimate).
That slack is why the operand select and the operand registers can sit beside the crossbar rather than beside the columns.
Working-file read ports
~~~~~~~~~~~~~~~~~~~~~~~

``make read-ports`` times each of the working file's four read ports on the final layout at SS, with the sign-off command's extracted parasitics and the ``func`` constraints (scan_en low, clocks propagated).
Each port is timed twice into its capturing registers: from the entry storage (``u_wfile.gen_entry[*].data_q``) through the AND-OR read select, and from the registers that drive the select.
The selects of ports 1 to 3 are the registered lookup results ``u_operand.os_select_*_q``, and that of port 4 is decoded in its own cycle from ``u_retire.head_q`` and ``staged_q``.
Cells count the cells between the two registers, the wire share is the nets' part of the delay from the launching clock pin, and the last column counts the launching and capturing register pairs within 50 ps of the port's worst.
The figures are those of the closing run of release 1.2, signoff-10 (``make signoff`` on a clean checkout of commit 93a1447), whose worst setup slack in the same session is +102.8 ps.

====  ======================  =============  ========  =====  ==========  ===============
port  capturing registers     from           slack     cells  wire share  pairs in 50 ps
====  ======================  =============  ========  =====  ==========  ===============
1     ``operand_a_q``         entry storage  +499.0    5      1.9%        66
2     ``operand_b_q``         entry storage  +476.4    6      1.8%        37
3     ``operand_c_q``         entry storage  +638.8    3      0.6%        126
4     ``u_retire.word_q``     entry storage  +523.5    7      1.6%        186
1     ``operand_a_q``         select         +253.8    9      12.3%       91
2     ``operand_b_q``         select         +204.7    8      5.5%        19
3     ``operand_c_q``         select         +302.8    10     8.2%        22
4     ``u_retire.word_q``     select         +165.2    15     5.6%        95
====  ======================  =============  ========  =====  ==========  ===============

Slack is in ps at SS, and every port meets 1.0 GHz with margin.
The entry storage is never the limit: its paths are 3 to 7 cells long, and the wire enters as load on single-strength flip-flops rather than as net delay.
The worst port is port 4, retirement, from ``u_retire.staged_q`` into ``word_q`` at +165.2 ps, and it is limited by the select's fan-out.
The head pointer and ``staged_q`` pick one of 16 entries for each of the 144 bits, so each select bit drives 144 AND-OR inputs through a buffer tree, and the 15 cells of the path take about 760 ps while the nets take under 6% of it.
If the port ever needs margin, the select should be decoded a cycle earlier into one register per entry, so that each register drives its own fan-out tree.
Hold on these paths and the other corners are not part of the report.

The same report times each SRAM read gate's enable at SS, since the enable passes the lookup (Clocks, resets and test).
In signoff-10 the nine gates keep 171.9 to 226.9 ps, the worst from ``u_operand.class_q`` to the read gate of ``u_copy_b.u_sram_lo``, and the paths from the entries' newest bits keep 307.2 ps or more.

The 1.1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade is built from the same RTL by the same flow, with its own functional constraints (``constraints/vxu_1g1_func.sdc``, which sets ``clk`` to 909 ps before the common constraints) for its synthesis, layout and sign-off, into build/1g1.
Its floorplan, pins, macro columns, grid, scan chains and clock tree are built by the same scripts and settings as the 1.0 GHz grade's.
Timed at 909 ps, the 1.0 GHz layout fails nowhere (+11.8 ps, grade-0), and the grade's own synthesis and layout keep +54.8 ps (signoff-14), so the grade would meet a period of about 854 ps with the same port budgets.
Every endpoint within 60 ps of failing lies inside the add pipe, from the A3 nibble carries to the mod-15 prediction of the residue checker, 20 to 21 cells with 0.3% of the delay in wires.
No RTL change was made for the grade, since no path fails, and the add pipe keeps its seven cycles from issue to the written result.
The working file's read ports keep +386.5 ps or more from the entry storage and +123.3 ps or more from their selects in the grade (``make GRADE=1g1 read-ports``).

Floorplan
---------

The outline is a rectangle at 1.5:1 and about 48% utilization, because the crossbar's wiring decides the middle of the core.
The first estimate, a plan estimate, is derived here.

=======================================  ===========
item                                     area
=======================================  ===========
4,500 scan flip-flops at 0.36 um2        1,620 um2
43,500 other cells at about 0.09 um2     3,915 um2
15% growth through the tree and repair   830 um2
standard cells                           6,365 um2
9 macros at 8.36 x 28.0 um               2,107 um2
=======================================  ===========

At 48% the total of about 8,470 um2 needs 17,650 um2, which is 163 x 109 um at 1.5:1.
The rows outside the macro columns carry the crossbar, however, and at that size they come to just over 50%.
The first core is therefore 166 x 111 um (18,430 um2, 46% overall).
Taking out the macros and the 15 um channels west of them (3 x 15 x 84 um) leaves about 12,540 um2 of rows for the roughly 6,000 um2 of cells that do not sit in the channels, near 48%.
The outline is fixed at RTL freeze from the measured cell area.

The macros stand in three columns near the east edge, one column per copy, with A westmost and C flush with the core's east edge.
Each column is 84 um tall, with bits 63:0 at the bottom, the parity macro in the middle and bits 127:64 on top, and the pins (all on M4 on the macro's west edge) face west.
At least 15 um of rows lie west of each column for the read-data buffers, the write-data drivers and the hold buffers that the 50 ps of hold at every macro input needs.
The columns are centred vertically in the core, and the three macros of a column are stacked on the M4 track pitch so that every pin lands on a track.

Over the macros only M6 runs east and west (M1 to M4 are blocked by the macros, M5 and M7 run north and south, and M8 and M9 carry power).
Only read data, write data and addresses cross a column.
Column A is crossed by the read data of copies B and C (288 nets), the write word (144) and the addresses and enables, about 450 nets, or about a third of the 1,310 M6 tracks over its 84 um.
With the operand registers in the channels it would have been about 741, which is why the operand select and the operand registers A, B and C sit beside the crossbar.
Note that injection target 7 inverts a bit of one copy's write word, and those gates must sit west of their own column or up to 144 more nets cross.

Control, retirement and the APB block sit along the west edge by their pins.
The load pins are on the south edge and the store pins on the north edge, both spread over the middle third so that their bytes meet the crossbar and the retirement register squarely.
From release 1.2 on, every pin stays where release 1.1 placed it, so that the core can take new views without change.
The first placement's congestion map decides whether the columns stand or the macros move to a row along the north edge.

Spare cells and the REVISION register
-------------------------------------

From release 1.4 both grades carry spare cells and a read-only REVISION register, so that a fix after release can be made in the metal layers alone.
The spare plan was decided from the layouts of release 1.3 alone (commit 0513c85, the runs signoff-13 and signoff-14), before any change was known.

The kinds follow the logic's own mix.
In the 1.1 GHz grade's 36,762 placed cells of release 1.3, the kinds that an ECO can use count as follows (the 1.0 GHz grade's 36,141 cells give the same order within a point).

=========  ======  =====  =====================================================
kind       cells   share  spares a group
=========  ======  =====  =====================================================
OAI22      8,247   22.4%  6
SDFH       5,771   15.7%  4 (scan flip-flops, SDFHx1)
INV        4,988   13.6%  5
AOI22      2,794   7.6%   3
NAND2      2,224   6.0%   2
BUF        1,737   4.7%   2 (BUFx2 and BUFx4)
NOR2       1,723   4.7%   2
XNOR2      803     2.2%   1
OAI21      770     2.1%   1
AOI21      604     1.6%   1
XOR2       402     1.1%   1
OR2        32      0.1%   1
AND2       20      0.1%   1
=========  ======  =====  =====================================================

Every kind has one spare a group, and the other 16 of a group's 30 follow the shares, rounded.
The buffers' rounded extra goes to the inverters, because a change needs an inversion more often than more drive.
The kit has no MUX2 cell, and the logic builds its multiplexers from OAI22 and AOI22 with an inverter, which is also why OAI22 leads the mix.
A change builds a multiplexer the same way from the spares.
Each group also holds a TIELO cell, which ties every input of the group's spares, and a TIEHI cell with its output open, for a change that needs a constant one.

The groups stand on a grid over the logic area.
West of SRAM column A the 95.9 um of rows take four columns of groups at 24 um, and each of the two channels between the SRAM columns takes one column in its middle, so there are six columns.
The 105.8 um of core height takes four rows at 26.5 um.
No point of the logic area is then more than about 18 um from a group's centre, which leaves room for a group's own width within the 25 um that the plan asks for.
The 24 groups hold 720 spares and 48 tie cells, 768 cells or 2.1% of the placed cells.
``make spares`` reports the spares by kind and group from the final DEF, with the largest distance from any logic cell to the nearest spare of each kind (cell centres), and fails beyond 25 um.

The spares are inserted by a script after global placement and repair and before detailed placement, as ``spare_rR_cC_KIND_N`` (row R from the south, column C from the west).
The legalizer places them with the other cells, and they are then fixed, so no later stage moves them, and none lies in a macro's halo.
Their inputs are on the group's tie net and their outputs are open.
The gates and ties are kept from repair and sizing.
The flip-flops are left free, because the tree builder stops on a kept flip-flop, and their clock pins are tied like their other inputs, so the tree builder never sees them.
The spare flip-flops that no change has used are in no scan chain, and the scan checks leave out only those that no chain contains, while the clock-tree check leaves them out while their clock pins are tied.

Release 1.4.1 adds the clearing snapshot ("Lousada-VXU interface", Counters).
SNAPSHOT bit 2 is loaded into a CLEAR register in the APB domain by the write that requests the snapshot, and an APB reset clears it with the request, so it is held whenever the request is up.
The ``clk`` side takes it as qualified data at the copy edge, which follows the synchronized request, and then loads every counter with its event at that edge instead of the count plus one and enables the counters' clock gates.
In the layout CLEAR is a spare flip-flop on the request's ``apb_pclk`` leaf, outside the scan chains until release 1.4.2 put it on chain 8, and the counters' clearing is made by moving every pin of the ``clk`` reset in their next-state and enable logic to reset-or-clear, with one AOI22 a counter for bit 0 ("Lousada-VXU metal-only changes", Steps).

REVISION (APB address 0x038) gives the release that the layout carries: bits 23:16 are the major release, bits 15:8 the minor release and bits 7:0 the metal revision, so release 1.4 reads 0x00010400 and release 1.4.3 reads 0x00010403 ("Lousada-VXU interface", APB registers, gives every value).
Each of the 24 bits is driven by its own tie cell (``u_apb.u_revision.gen_bit[n]``) beside the APB read multiplexer.
Synthesis keeps the tie cells, so no constant is folded into the multiplexer, and each tie output has exactly one load in the read logic.
Placement repair in releases 1.4 and 1.4.1 let neighbouring ties serve each other's loads, so in those layouts bits 11 to 15 share one TIELO and bits 17 to 23 another; each bit still has a load pin of its own, so the flip below works for every bit. From release 1.5 placement keeps the REVISION ties from repair, and the derivative has one tie a bit in its layout.
A metal-only change flips a bit by moving that load to a tie cell of the other kind, such as another REVISION bit's tie or a spare group's TIEHI.

Power
-----

The supplies are VDD and VSS.
Rails run on M1 and M2, straps on M5, M6 and M7 join them to a mesh on M8 and M9, and the supply pins are the M9 straps.
The straps cross every macro's M4 supply pins and are densest over the columns.

=========  ===================================================  =================================================
layer      straps                                               why
=========  ===================================================  =================================================
M1, M2     rails of every row                                   the cells' own supply
M5         0.12 um every 5.4 um; over the macros 0.216 um       over the macros they cross the M4 supply pins
           every 2.16 um
M6         pairs of 0.288 um every 5 um                         the east-west straps that M5 meets
M7         0.288 um under every M9 strap                        they cross M6 and M8 and join the two
M8         1.5 um every 5 um for each rail, 1.0 um apart        the mesh's east-west layer, which carries current
                                                                sideways from the bumps to the macro columns
M9         1.5 um every 5 um for each rail, 1.0 um apart        three or four straps under each bump pad
=========  ===================================================  =================================================

The first IR runs showed most of the drop in the mesh, where each bump fed only the two M9 straps under its pad, and the M9 straps were doubled in number (grid-1 in runs/).
With the bumps moved over a pitch the worst drop then lay on M8 above copy C, which stands up to 40 um from the nearest column of bumps, so M8 was made as dense as M9 (grid-2).
A dense M8 leaves no room for stacks from M6 to M9, so the M7 straps take their place, at the cost of 13% of M7's tracks.
Releases 1.4.2 and 1.5.1 replace M8 with straps of half the width at half the pitch and add straps over copy C, as described in "Supply mesh of releases 1.4.2 and 1.5.1" below; the table gives the mesh of the released layouts up to release 1.4.1 and 1.5.

We assume that the core feeds the block from bumps at a 40 um pitch for each rail, each on a 16 um pad, at any alignment to the block.
The IR analysis takes its sources on every M9 strap under a pad, at the typical corner with the workload run's activity.
The static drop must stay within 2% of the supply on each rail, at the signed-off alignment and at the worst alignments of a ranking over one pitch.

The specification assumes 3 mW for each SRAM macro.
The macro's Liberty view charges 1.345 pJ on each edge of each of its two clocks, which is about 5.4 mW per macro at one access per cycle and about 48 mW for the nine.
Each port of each macro is clocked through a clock gate, so a macro draws that energy only in the cycles in which it reads or writes.
Sign-off takes that power and adds any configured extra on top, so adding 3 mW would count the macros twice.
No extra macro power is added as long as the power report shows every macro at 3 mW or more in the workload, and the project's own macro-power check fails otherwise, counting any configured extra.
A read port is clocked only for operands that the working-file lookup does not find, and a write port only for a retirement or a repair.
In the workload the macros of copy C draw 3.3 mW each, those of copy B 4.0 mW and those of copy A 5.0 mW, and the block 48.2 mW (signoff-8; 50.4 mW in release 1.1).
The workload's operands never have a producer in flight, so its macro power is the same as release 1.1's, and 36.8 mW of the block's power are clock edges that the workload needs: a write of all three copies for 90% of the operations and a read of copy A, B or C for 88%, 53% and 27% of them.

Vt mix
------

LVT is the base flavour and also gives the flip-flops, the clock gates and the clock buffers.
SLVT is used only on paths that need it, and must stay within 32% of the cells.

Size
----

The plan estimated about 48,000 cells.
The first synthesis at the deepest working file came to about 30,400 cells and placement to about 38,000, so the planned size is corrected to 38,000 placed cells, and the ceiling of the specification is twice that, 76,000.
The table gives the plan's estimate and the measured synthesis counts at ``WF_DEPTH`` 16 (synth-4 in runs/, without the clock gates that the pipes gained later).

=========================================  =========================================  ==========  ==========
unit                                       module                                     plan        synth-4
=========================================  =========================================  ==========  ==========
working file, 16 entries, 4 read ports     ``vxu_wfile``                              17,000      6,865
crossbar, shifter, parity prediction       ``vxu_permute``                            7,000       5,754
binary and decimal adders, sign check      ``vxu_adder`` without the residue checks   7,000       3,864
residue checks                             ``vxu_residue``                            3,000       1,148
operand select and pipeline registers      ``vxu_operand`` and the top level          9,000       8,352
retirement, retry, repair and APB          ``vxu_retire``, ``vxu_apb``                5,000       3,987
register file wrappers and synchronizers   ``vxu_regfile``, reset synchronizers       9 macros    432
total after synthesis                                                                 48,000      30,402
placed, with scan, tree and repair                                                    48,000      37,924
=========================================  =========================================  ==========  ==========

The placed count is that of the routed layout of signoff-2, before the pipes were gated; the layout of release 1.1 has 34,115 cells after its ECO stage (signoff-7).
Release 1.2 maps to the narrow cell sizes too and weighs power in synthesis, which gives 31,952 cells after synthesis, and its layout has 36,141 cells in 4,758 um2 after its ECO stage (signoff-8), against 5,359 um2 in release 1.1.

Verification
------------

A SystemVerilog reference model of the architected behaviour is written from "Lousada-VXU interface" alone, apart from the RTL.
The self-checking top-level testbench plays the issue unit, the recovery unit, the load-store unit and an APB master, and compares every completion, every store and every register it wrote with the model, bit-exact.
It also asserts the issue rules that it keeps itself, so that a testbench fault that breaks them is found.
Its runs are these.

=========================  ==========================================================================
run                        what it exercises
=========================  ==========================================================================
``test=random``            random mixes of every class and element size on every thread, with random distances and idle cycles, two programs from seeds 1 and 2 in one run (``seed=1 programs=2``)
``test=dependent``         consumers at the minimum distance, both pipes writing at one edge, a read in the cycle its producer retires and the cycle after, one register written twice in flight, an operation that reads and writes one register
``test=loadstore``         loads and stores back to back, a LOAD with bad parity and one without ``load_valid``
``test=decimal``           decimal corner cases (invalid digits and signs, overflow of both signs, unlike signs, zero and -0)
``test=workload``          a sustained stream of independent operations from every thread, printing ``FIGURE ops_per_1000_cycles N`` (must be 1000) and giving the activity for power
``test=errors``            each injection target 0 to 6 retried and bit-exact, counters read by snapshot, a fault with its checker disabled, the decimal sign cases
``test=repair``            a fault in one copy repaired, and one in all three counted as uncorrectable
``test=restart``           a younger operation held on the port across ``retry_valid`` with a late ``issue_restart``
``test=reset_clk``         ``rst_n`` alone in mid-traffic, with a retirement at the head, and an issue in the first cycle allowed after it
``test=reset_apb``         ``apb_presetn`` alone with an injection armed and a snapshot pending, and an access in the first cycle after it
``test=apb``               the register map, reset values, error responses and the snapshot flags
``test=clear``             clearing snapshots: every counter copied and restarted, a retry counted at the clearing edge, requests while BUSY, without bit 0, in a ``clk`` reset and withdrawn by an APB reset, and copies that add up under random traffic
=========================  ==========================================================================

Sign-off repeats every run on the netlists from random starting states.
Two Murphi models, one of the messages between the issue unit, the slice and the recovery unit and one of the pipeline from IS to RT, are run by ``make model`` outside CI.
What they hold and what they found is in "Lousada-VXU model checking".
Mutation testing runs from the first landing whose testbench passes, and line and branch coverage from RTL freeze, both as part of sign-off.
The project's own scripts add a scan-shift simulation through every chain and a short four-state simulation in which no control output is unknown after reset.

RTL freeze
----------

The RTL was frozen at commit ced6c32, after the first whole sign-off run (signoff-1 in runs/) passed the testbench, gate-level simulation, coverage, mutants, equivalence and crossings on it.
The outline is fixed with it at a core of 158.76 x 105.84 um inside a die of 160.92 x 108.0 um, sized from the measured cell area (place-8 and signoff-1).
From now on an RTL change needs a reason from a report, a review or a failing test, and the reason is recorded in runs/ with the change.

Two changes have been made since the freeze.
A review found no clock gate in the permute pipe, the adders or the residue checks (synth-3), and 2,172 of the 5,731 ``clk`` registers ungated at the clock tree (cts-1), against "clock gating throughout".
The pipe stages and the remaining register groups with an enable were gated, and each SRAM port got a clock gate (Clocks, resets and test), with no change seen at the ports.
The run record gate-1 in runs/ gives the counts, the testbench, coverage, mutant and equivalence results and the power before and after.

For release 1.2 a copy's read port is clocked only for operands that the working-file lookup does not find, because the power report showed the macros' read clocks at 13.6 mW of the block's 50.4 mW, and a hit's SRAM word is dropped in OS.
The change was reviewed against the ordering rules (rows G1 to G3 of the design review), and read-gating-1 in runs/ gives its checks and its power in the workload and in the ``dependent`` run.

Four-thread derivative
----------------------

Release 1.5 adds ``vxu_t4``, the slice for a four-thread core.
It is built from the same RTL with the parameter ``THREADS`` at 4 (``vxu`` has 2), signed off at 1.0 GHz with the block's port budgets, and fits the block's outline and pins, so it drops into the same place in a core's floorplan.
Both grades of the two-thread block keep their release 1.4.1 layouts.

==========================================  ==========================================  ==========================================
item                                        ``vxu``                                     ``vxu_t4``
==========================================  ==========================================  ==========================================
threads, registers a thread                 2, 32                                       4, 32
thread ports                                ``issue_thread``, ``complete_thread``       ``issue_thread[1:0]``, ``complete_thread[1:0]``
words a copy, SRAM address                  64, {thread, register} in 6 bits            128, {thread, register} in 7 bits
SRAM macro, wrapper                         ``fakeregfile_64x64``, ``vxu_sram_64x64``   ``fakeregfile_128x64``, ``vxu_sram_128x64``
macro size, column height                   8.36 x 28.0 um, 84.0 um                     8.36 x 33.6 um, 100.99 um
UNCORRECTABLE_LAST thread field             bit 24 (bit 25 reads 0)                     bits 25:24
REVISION bits 31:24 (variant)               0                                           1
REVISION at its first release               0x00010400 (release 1.4)                    0x01010500 (release 1.5)
configuration, limits                       signoff/vxu.toml                            signoff/vxu_t4.toml
==========================================  ==========================================  ==========================================

Every width that holds a thread is ``$clog2(THREADS)`` bits: the working file's tag, the lookup compare, the staged and completion threads, the repair address and UNCORRECTABLE_LAST's field.
The pipeline, the latencies, the checks, ``WF_DEPTH`` 16, the APB block and the repair path are the block's, and the repair still reads and writes the same three copies.
A lookup now compares two thread bits, and threads 0 and 2 (or 1 and 3) differ in bit 1 alone, which is the one new case that the testbench must pair on one register.

Both tops share one body of RTL, so the two-thread netlist keeps its instance and register names.
At ``THREADS`` 2 the thread ports stay scalars and UNCORRECTABLE_LAST bit 25 reads 0, so the two-thread block's ports and function are those of release 1.4.1.
Each grade's equivalence check compares its unchanged release 1.4.1 layout with the synthesis of the current RTL at ``THREADS`` 2, so a slip in the shared RTL fails both grades.
CLEAR is in the RTL of both variants.
In the derivative it is synthesized like any other register and sits on a scan chain, while in the two-thread layouts it stays the spare flip-flop of release 1.4.1.
REVISION's variant field sits on tie cells like the other bits, and the derivative reads 0x01010500 (variant 1, release 1.5, metal revision 0).

The derivative's floorplan is the block's with taller columns.
Each column of three ``fakeregfile_128x64`` macros is 100.99 um tall (three 33.6 um macros stacked on the M4 track pitch, as in the block), centred in the 105.84 um core, so 2.42 um are left above and below it.
The macros' pins are all on their west faces, so their north and south halos are the block's 1.08 um, and the 1.34 um strips beyond them hold five rows that only taps, filler and the odd buffer use.
The 16.2 um channels west of each column grow with it, and everything else stays: the die of 160.92 x 108.0 um, the core, every pin that the block has, the edge supply straps, the M6 crossing and the M8 and M9 mesh.
The few load and store pins over column A keep their places, and their edge registers are placed in the rows west of the column like the others.
Bit 0 of each thread bus takes the block's scalar pin's place, and bit 1 takes the nearest free pin slot on the west edge: ``issue_thread[1]`` at 38.028 um, just below the issue pins, which fill the slots from 38.124 to 41.004 um, and ``complete_thread[1]`` at 46.572 um, one slot above bit 0.

Growing the outline was not an option.
The die is 160.92 x 108.0 = 17,379 um2 against the limit of 17,400 um2, so one more row (0.27 um) already breaks it, and the derivative would no longer fit the block's place.

The taller columns take rows that held few cells.
The table derives the derivative's utilization of the rows outside the macros and channels from the block's placed layout (the 1.0 GHz grade's placement in release 1.4), as the project's floorplan check measures it.

===================================================  ============  ============
item                                                 ``vxu``       ``vxu_t4``
===================================================  ============  ============
core                                                 16,803 um2    16,803 um2
nine macros                                          2,107 um2     2,528 um2
three channels of 16.2 um at the column's height     4,082 um2     4,908 um2
rows outside macros and channels                     10,614 um2    9,367 um2
cells outside the channels                           4,511 um2     4,488 um2
utilization of those rows at placement               42.5%         47.9%
===================================================  ============  ============

Global placement holds each channel to 15% density, and the block's channels came to 7.6% (309 um2 of cells in 4,082 um2).
The 826 um2 that the taller channels add take about 63 um2 at that density, and the wider tags add about 40 um2 of flip-flops and compare logic, so 4,488 um2 stay outside.
The 94 um2 of the block's cells that lie under the taller macros and their halos move to the rows around them.
Release 1.1's larger netlist put 47.6% on the block's rows, and at the same cell area the derivative would come to about 53%.
The project's floorplan check therefore holds ``vxu_t4`` to between 46% and 50% at placement, against the block's 40% to 52%.
The rows west of channel A, where the crossbar is, take nearly all of those cells, because the derivative has almost no rows left above and below the channels.
In the block those strips held about 350 um2, so the crossbar's rows rise from the block's 49.3% to about 53.3% (4,488 um2 on 8,428 um2), and the floorplan check holds them to at most 54%.
The plan's criterion is congestion, so the first placement's congestion map must show the crossbar's rows no more congested than the block's, and runs/ compares the two (place-t4-1).

The clock tree is the block's, with the trunk from the southwest corner, the 15 ps SRAM advance and the 20 ps port advance, within 350 ps of insertion and 80 ps of skew.
The block's 1.0 GHz grade measures 77.3 ps of skew with its spare flip-flops in release 1.4.1, so the derivative's tree is built against 50 ps and accepted at no more than 65 ps at SS, which leaves 15 ps for a later metal-only change.
The SRAM gates are lifted one at a time, and a lift that makes any register later is taken back, because in the first tree two gates lifted onto one leaf made 128 ps of skew (layout-t4-1); the release layout has 28.8 ps at SS (signoff-21).
The derivative gets its own spare plan from its own first layout by the rules of "Spare cells and the REVISION register", its own scan chains with CLEAR on one of them, and its own base digest in runs/base.csv.
Its first routed layout (layout-t4-1) holds 36,969 logic cells besides the spares, in the same order of kinds as the block's within a point.

=========  ======  =====  ===============
kind       cells   share  spares a group
=========  ======  =====  ===============
OAI22      9,009   24.4%  6
SDFH       5,802   15.7%  4
INV        5,123   13.9%  5
AOI22      3,208   8.7%   3
NAND2      2,307   6.2%   2
BUF        1,788   4.8%   2
NOR2       1,666   4.5%   2
AOI21      876     2.4%   1
OAI21      822     2.2%   1
XNOR2      649     1.8%   1
XOR2       386     1.0%   1
OR2        25      0.1%   1
AND2       19      0.1%   1
=========  ======  =====  ===============

One spare of each kind and the other 16 of a group's 30 by share, rounded, with the buffers' extra one going to the inverters, give the block's counts again.
The grid rule gives the block's grid as well, since the rows west of channel A are 80.7 um wide (four columns of groups at 24 um), each channel takes one column, and the core's height takes four rows, so the derivative has the same 24 groups, 720 spares and 48 ties.
``make VARIANT=t4 spares`` reports them on the derivative's final layout and fails beyond 25 um to the nearest spare of each kind.
Its hold cells are held to 1,054, half of release 1.1's count, as the block's have been since release 1.2.

The macros draw what they do in the block, because the Liberty view's energy per edge is the same.
The derivative has no power goal of its own.
Its figures of the SRAM paths rest on the kit's typical-only macro model and are estimates, as in the block.

Shorter-outline derivative
--------------------------

Release 1.6 adds ``vxu_c``, the two-thread slice for a core that gives each of its eight slices less height, so that they take at least 10% less area.
It has the two-thread block's function at ``THREADS`` 2, every port and register of ``vxu`` (CLEAR included), and is signed off at 1.0 GHz with the block's port budgets in the configuration ``vxu_c``.
The block's and the four-thread derivative's released layouts stay as they are.

==========================================  ==========================================  ==========================================
item                                        ``vxu``                                     ``vxu_c``
==========================================  ==========================================  ==========================================
top, configuration                          ``vxu``, signoff/vxu.toml                   ``vxu_c``, signoff/vxu_c.toml
REVISION bits 31:24 (variant)               0, no tie cells                             2, on tie cells
REVISION at its first release               0x00010400 (release 1.4)                    0x02010600 (release 1.6)
CLEAR                                       a spare flip-flop, outside the scan chains  synthesized, on a scan chain
die                                         160.92 x 108.0 um, 17,379 um2               160.92 x 91.8 um, 14,772 um2
core                                        2,940 sites x 392 rows                      2,940 sites x 332 rows (89.64 um)
==========================================  ==========================================  ==========================================

``vxu_c`` is a third top on the shared body, which sets REVISION to 0x02010600 (variant 2, release 1.6, metal revision 0) on 32 tie cells.
Like the four-thread derivative it keeps all 32 bits of the APB read register, so that every variant tie has a load, and the body is otherwise the block's, so the synthesized netlist differs from the block's only there and in the top's name.
Each REVISION bit has a tie of its own in the layout.

The die keeps the block's width of 160.92 um and its 1.08 um margins, so only the height changes.
It may have 332 to 352 core rows of 0.27 um (a die of 91.8 to 97.2 um), because the locked die-area goal of 15,650 um2 admits 352 core rows and refuses 353 (15,685 um2), and 10% below the block's 17,379 um2 is 15,641 um2.
The height is the smallest whole number of rows at which the first placement, clock tree and global route meet three conditions, and it is 332 rows, 15% below the block (see below).
The outline departs from the block's 1.5:1 and 48% by design: the core's slot sets the height, and the width stays so that the south and north pins stay where the core's load-store unit meets them.

Pins
~~~~

Every load pin on the south edge and every store pin on the north edge keeps its x position, layer (M5) and shape, the store pins on the lower north edge, and so do the M9 supply straps, which run the full height.
``clk`` and ``rst_n`` stay at 1.020 and 1.980 um above the southwest corner, where the clock spine arrives.
The west pins keep the block's regions as fractions of the die's height (issue 0.08 to 0.38, completion and retry 0.38 to 0.46, scan 0.46 to 0.58, APB 0.58 to 0.96), their layer M4 and their order from south to north.
Each takes the M4 track nearest its place in the block scaled by the ratio of the heights (91.8 / 108.0), at least two tracks (0.096 um) above the pin below it, and a pin that this would push past its region's top moves down with the pins below it.
The highest APB pin then sits at 88.092 um, against 103.596 um in the block, where 20 west pins lay above the shorter die.
"Lousada-VXU interface" gives the positions, and ``make VARIANT=c compare-lef`` holds the south, north and supply pins to the block's.

Columns, channels and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three columns of three ``fakeregfile_64x64`` macros are 84.16 um tall as the flow stacks them, with the block's 16.2 um channels west of each, column A at x = 98.04 um and column C flush with the core's east edge.
They stand centred in the shorter core, 2.76 um above its south edge and 2.72 um below its north edge at 332 rows, which leaves six rows beyond each column's 1.08 um halo.
The 28 load pins and 28 store pins over column A keep their places, so both ends of column A carry their nets west through those strips.

Over a column only M6 runs east and west, so the read data of copies B and C, the write word and the addresses cross column A either there or in the strips above and below it.
In the block the strips are 10.84 um tall and carry about as many crossings as the M6 tracks over the column, and in the shorter core they carry about a quarter of that.
The first placement at 332 rows with the block's settings put the crossbar's rows at the placer's target density, which spread retirement and working-file cells into channels B and C; 1,150 nets then crossed column A, against the block's 703, and 2,359 gcells overflowed over it (place-c-1).
Global placement therefore holds the channels and strips as follows, and lets the crossbar's rows fill further:

=================================================  ==========  ==========
global placement                                   ``vxu``     ``vxu_c``
=================================================  ==========  ==========
target density                                     0.60        0.66, with the placer's routability target at 0.9
channel A, west of column A                        15%         55%
channels B and C                                   15%         5%
strips above and below the columns, east of A      no limit    10%
=================================================  ==========  ==========

The table gives the utilization that the project's floorplan check measures at four heights, placed with the same settings (at 332 rows with the denser straps over column C that the drop called for, see below).
The channels' limits and the pull of the crossbar's timing, not the height, decide what the channels take, so the crossbar's rows carry the rest, on 79.68 um of width; channel A takes a little less as the core grows (493 um2 at 332 rows, 437 um2 at 352).

=================================================  ==========  ==========  ==========  ==========
item                                               332 rows    333 rows    342 rows    352 rows
=================================================  ==========  ==========  ==========  ==========
core                                               14,231 um2  14,274 um2  14,660 um2  15,089 um2
rows outside the macros and channels               8,034 um2   8,077 um2   8,463 um2   8,892 um2
crossbar's rows                                    7,143 um2   7,164 um2   7,358 um2   7,573 um2
cells in the crossbar's rows                       4,169 um2   4,203 um2   4,200 um2   4,231 um2
utilization of the crossbar's rows                 58.4%       58.7%       57.1%       55.9%
utilization of the rows outside the channels       52.0%       52.2%       49.8%       47.8%
utilization of channel A                           36.1%       36.0%       33.9%       32.1%
=================================================  ==========  ==========  ==========  ==========

The block's crossbar rows carry 49.3% at placement and the four-thread derivative's 52.9%.
The project's floorplan check holds ``vxu_c`` to its chosen 332 rows and to at most 60% on the crossbar's rows, 48% to 55% on the rows outside the channels and 30% to 42% in channel A.
The crossbar's rows are fuller than the block's, and what decides is their congestion and the timing, which the height rule measures.

Height
~~~~~~

A height is accepted when, measured as for the block (place-t4-1), (a) the global-route estimate at placement overflows in no more gcells than the block's 17 over the whole core and 14 in the crossbar's rows, with the column ends reported on their own, (b) setup slack at SS is at least +50 ps after the clock tree and after global routing with its repair, with scan flip-flops, clock gates, OCV and uncertainty, and (c) the static IR drop at every ranked bump alignment is within 2% per rail.
Slack at placement is not used, because where the channels fill it reads better than after the tree and the routes.
The repair after the tree and on global routes aims at the configuration's +50 ps goal.

The estimate at placement scatters by tens of gcells with any change of the layout's inputs (one row more or less, a strap over a column, the placer's seed), so a height is judged on three seeds of the placer and meets (a) when all three do.
At 332 rows eleven placements with the block's mesh, each with a change drawn from the previous congestion map, came no lower than 18 gcells (place-c-1 to place-c-7, place-c-9, place-c-11, place-c-12 and place-c-16), and 333 rows first met the bar on a single placement (place-c-19).
With the settings above and the denser straps over column C (below), 332 rows overflow in 8, 8 and 1 gcells on seeds 1 to 3, at most 3 of them in the crossbar's rows (place-c-20 to place-c-22), where 333 rows give 25, 14 and 8 (place-c-23 to place-c-25), and the flow keeps the placer's default seed 1.
On seed 1 the tree has 231.4 to 271.8 ps of insertion and 40.3 ps of skew at SS, and global routing with its repair leaves +105.8 ps (groute-c-4).
A trial layout of that placement, routed with no router violation and +111.9 ps on its own extraction (layout-c-2), drew 48.58 mW in the workload by the sign-off command's power check, and its static drop stays within 2% at the signed-off bump alignment (VDD 1.11%, VSS 1.35%) and at the three worst that the ranking finds: VSS 1.95% with the bumps moved 1.02 um in x, VSS 1.89% moved 1.02 um in x and 30 um in y, and VDD 1.83% moved 21.02 um in x and 11.9 um in y (ir-c-2).
The drop was judged on that trial layout, because the sign-off command's power check extracts routed wires and refuses a placement.
The core is therefore 332 rows, and the die 160.92 x 91.8 = 14,772 um2, 15.0% below the block.
The released layout's M8 straps (below) came after that choice and changed every placement: the three seeds then overflow in 10, 24 and 7 gcells, at most 4 in the crossbar's rows (layout-c-7, place-c-26, place-c-27), so seed 2 is over the bar, while the released seed-1 placement routes clean and meets (b) and (c).

Supply, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~

The supply mesh is the block's but over column C and on M8: the same M5 to M7 straps, M9 at 1.5 um every 5 um for each rail as the supply pins at the block's x positions, and M8 at 0.75 um every 2.5 um for each rail, half the block's width at half its pitch, the same metal.
The bumps keep their 40 um pitch at any alignment, and fewer bump rows fall on the shorter die: at the signed-off alignment VDD has rows at 20 and 60 um and VSS at 40 and 80 um, where the block also has VDD at 100 um.
The worst alignments are those just after a column or row of bumps has left the die, because the macros then draw from bumps farther away, and the ranking takes them besides its 10 um steps.
With the east column of VSS bumps just off the die, copy C's macros, the easternmost, are fed from bumps 35 um west of them, and a fifth of their drop lay between the rows beside them and their own pins.
The macros of column C therefore take M6 pairs every 1.5 um and M7 pairs every 1.28 um, joined to M8, over the M5 straps that every macro has.

The sign-off command feeds each bump at one point on each M9 strap under its pad, at the bump's centre, and M9 meets the M8 straps of its rail only where they cross.
With the block's M8 (1.5 um every 5 um, 3.5 um between two straps of a rail) a bump whose centre falls between two straps feeds the mesh along M9 alone, so the drop rises and falls with a period of 5 um as the bumps move, and in 1 um steps it reached 2.15% at copy C with the bumps moved 1.02 um in x and 34 um in y, where the 10 um ranking had 1.89% at 30 um (signoff-24).
At half the pitch no bump lies more than 0.875 um from an M8 strap of its rail, and the worst drop at the finer ranking is 1.91% (below).

The clock tree is the block's, from the southwest corner, within 350 ps of insertion and 80 ps of skew, and like the four-thread derivative's it is built against 50 ps and accepted at no more than 65 ps of skew at SS, which leaves 15 ps for a later metal-only change.
Unlike the block, ``vxu_c`` clocks its macros with the registers' mean rather than 15 ps ahead of it.
Its read paths keep over 440 ps and its write paths over 140 ps of setup at SS, so neither needs the time, and the advance would not take hold cells off the SRAM inputs: 15 ps at SS is about 9 ps at FF, and a trial with a clock buffer of its own for six of the SRAM gates, 15 ps ahead, left 52 of the 53 hold cells there and drew 0.02 mW more, as the block's own advance had left its SRAM inputs' buffers (layout-c-4).
In the shorter core the SRAM gates sit right under the trunk, and lifting one by a buffer puts its macros 32 to 43 ps ahead, which would spend most of the 65 ps bound.
The tree therefore only pulls an SRAM gate up when its macro lands more than 10 ps after the registers' mean, and in the released layout none does.

Spares follow the grid rule of "Spare cells and the REVISION register" from ``vxu_c``'s own first layout, whose cell kinds come in the block's order within a point (OAI22 22.0%, SDFH 15.7%, INV 14.0%, AOI22 8.3%, NAND2 6.0%, BUF 4.9%, NOR2 4.7%), so the kinds and counts are the block's, and at 332 rows the grid gives 24 groups of 30.
The repair after the tree and on global routes aims at the configuration's +50 ps goal and changes the cells of late paths alone, because with the margin the router's repair sized every cell together and upsized 5,239 cells on paths that met it, for 0.12 mW in the workload (layout-c-3, layout-c-5).
Beyond the limits, the configuration sets goals of at most 48.6 mW in the workload (the block's 1.0 GHz grade drew 48.22 to 48.39 mW in its layouts of releases 1.2 to 1.4.1), at least +50 ps of setup at SS and at most 4,950 um2 of cell area, and ``make hold-cells`` holds the hold cells to 1,054, so that the smaller outline gives away none of the block's margins.

As laid out
~~~~~~~~~~~

The released layout of ``vxu_c`` is built by ``make VARIANT=c`` at four threads, and its final DEF and GDS have the digests in runs/base.csv.
Its figures are those of signoff-25 (runs/closure-c.rst), which the release runs on a clean checkout repeat (runs/release.rst).

=============================================  ====================================================
item                                           as laid out
=============================================  ====================================================
setup at SS, hold at FF                        +111.4 ps, +5.4 ps
power in the workload                          48.34 mW, 36.71 mW of it in the macros (goal 48.6)
cell area                                      4,844.8 um2 (goal 4,950)
hold cells                                     391, of which 229 at scan inputs and 51 at SRAM
                                               inputs (at most 1,054)
clock tree at SS, registers and SRAMs          233.5 to 274.7 ps, 41.2 ps of skew (held to 65)
SRAM clock pins at SS                          255.7 to 266.8 ps, mean 259.3 ps against the
                                               registers' 258.7 ps
spares                                         720 in 24 groups, no logic cell more than 18.8 um
                                               from a spare of each kind
REVISION                                       32 tie cells (28 TIELO, 4 TIEHI), one load each
CLEAR                                          ``u_apb.snapshot_clear_q``, on scan chain 8
=============================================  ====================================================

The static drop by the sign-off command's IR check, at the signed-off bump alignment, at the worst alignments of the 10 um ranking and at the worst of the finer ranking (1 um steps within 5 um of the three worst), is:

============================================  =======  =======  ======================================
bumps moved (um)                              VDD      VSS      run
============================================  =======  =======  ======================================
0, 0 (signed off)                             1.13%    1.17%    signoff-25
24.02, 31.9 (finer ranking, worst)            1.91%    0.90%    ir-c-3
1.02, 15.9 (finer ranking, worst VSS)         0.99%    1.83%    ir-c-3
============================================  =======  =======  ======================================

Supply mesh of releases 1.4.2 and 1.5.1
---------------------------------------

Release 1.6's finer ranking, with 1 um steps around the worst alignments, found the static drop over 2% on three released layouts: VSS 2.37% in ``vxu_1g1``, 2.17% in ``vxu`` and 2.10% in ``vxu_t4``, each at copy C's parity macro with the bumps moved 1.02 um in x, where the east column of VSS bumps has just left the die.
Two causes add there.
The M8 straps were 1.5 um wide every 5 um for each rail, and the sign-off check feeds a bump at one point of each M9 strap under its pad, so a bump whose centre falls between two M8 straps of its rail fed the mesh along M9 alone.
And copy C, flush with the east edge, is then fed from VSS bumps about 35 um west of it.
``vxu_c`` already met 2% with two fixes, and the three layouts take both in their metal layers, as releases 1.4.2 (both grades) and 1.5.1 (``vxu_t4``), with their cells, pins, outline and M9 straps unchanged.

=================  ===============================================  ===============================================
layer              up to releases 1.4.1 and 1.5                     releases 1.4.2 and 1.5.1
=================  ===============================================  ===============================================
M8                 1.5 um every 5 um for each rail, 1.0 um apart    0.75 um every 2.5 um for each rail, 0.5 um apart
V8                 13 x 13 cuts at each crossing of one rail        13 x 6 cuts at each of twice as many crossings
V7                 2 x 13 cuts where M7 meets M8 of its rail        2 x 6 cuts at every such crossing
M6, M7 over        as over the rows                                 pairs of 0.288 um every 1.5 um (M6) and 1.28 um
copy C                                                              (M7) wherever the routed layers leave 0.1 um,
                                                                    joined to M5, to each other and to M8
M9                 1.5 um every 5 um for each rail                  unchanged, and so are the supply pins
=================  ===============================================  ===============================================

The VSS straps of M8 stay on their lines and VDD straps take the lines 1.25 um above them, so no bump lies more than 0.875 um from an M8 strap of its rail.
A metal-only change moves no signal wire for the mesh, so each new array must lie inside its two straps.
The base's V7 rule gives exactly that, since its M7 enclosure of 0.064 um across two columns of cuts makes an M7 shape of 0.288 um, the width of the M7 strap, and every crossing of M7 and M8 of one rail therefore takes a V7 array: 1,271 of VDD and 1,344 of VSS in both grades, 1,280 and 1,344 in ``vxu_t4``.
Over copy C the straps that found room are 91 M6 and 12 M7 pieces in both grades and 110 M6 and 12 M7 pieces in ``vxu_t4``, out of 114 or 138 M6 bands and 14 M7 bands.
The detailed router's check finds no violation between the new shapes and the routed wires.

==========================================  =====================  =====================  =====================
static drop, sign-off command               ``vxu_1g1``            ``vxu``                ``vxu_t4``
==========================================  =====================  =====================  =====================
signed-off alignment, VDD / VSS             0.88% / 1.05%          0.75% / 0.96%          0.84% / 0.88%
1 um ranking's worst                        VSS 1.61% (1.02,       VSS 1.47% (1.02,       VSS 1.48% (1.02,
                                            33.1)                  33.1)                  33.1)
the same layout at release 1.4.1 or 1.5     VSS 2.37% (1.02, 34)   VSS 2.17% (1.02, 34)   VSS 2.10% (1.02,
                                                                                          29.1)
==========================================  =====================  =====================  =====================

The figures are those of the mesh stage, before the signal change was routed (runs/mesh-1.rst); the signal change moves no supply shape, and the release runs repeat them on the final layouts.
With the bumps at any of the ranked alignments, every layout now holds 2% on both rails.

The same releases advance REVISION's metal field, to 0x00010402 in both grades (bits 0 and 1 moved to ties of the other kind) and to 0x01010501 in ``vxu_t4`` (bit 0).
In both grades CLEAR's spare flip-flop also joins the ``apb_pclk`` chain between two flip-flops of its own clock leaf, with its scan input, output and enable, so the grades are full scan again and chain 8 grows from 61 to 62 cells.
``vxu_c`` has had both fixes and CLEAR on a chain since its first release, and its mesh is as released.

Target 6 mend of releases 1.4.3, 1.5.2 and 1.6.1
-------------------------------------------------

Releases 1.4.3 (both grades), 1.5.2 (``vxu_t4``) and 1.6.1 (``vxu_c``) carry the target 6 mend of the working file's retirement (see Working file) into the released layouts of 1.4.2, 1.5.1 and 1.6, in their metal layers alone.
Each layout takes seven or eight spares near the retirement register, the same in kind in all four.

=================  ==========================================================================================
spare              function
=================  ==========================================================================================
SDFHx1             the took flag, on the injected flag's gated clock, and on the scan chain of that clock
AOI22              the flag's next state, (flip_head & head_counts) when an entry is staged, else the flag
NOR2, INVx1        unseen = took & entry_failed, and its inverse, so that entry_failed's net takes one new load
OR2                kept = injected & ~unseen, inverted
AND2               the resolved flag's next state, cleared by unseen
AND2               the discarded flag's next state, flush & ~kept in place of flush & ~injected
INVx1              in ``vxu_1g1`` only, (flip_head & head_counts) inverted, which its netlist lacks
=================  ==========================================================================================

The netlist names none of the three signals that the change reads, so the patch's generator finds each by simulating the cone of the register that it feeds and comparing every net with the RTL's expression (the runbook "Lousada-VXU metal-only changes" gives the steps).
The patched netlist of every configuration is proved equal to the synthesis of the mended RTL.
REVISION's metal field advances to 0x00010403 in both grades (bit 0 to a TIEHI), 0x01010502 in ``vxu_t4`` (bits 0 and 1) and 0x02010601 in ``vxu_c`` (bit 0).
No supply shape moves, so the frozen check holds M8, M9, V7 and V8 as well as the base layers, pins and outline, and the mesh and its drop figures above stand.

Changes from the first plan
---------------------------

* The issue unit now pulses ``issue_restart`` after a retry, and ``issue_ready`` returns only after it has been sampled.
  Without it, a younger operation still held on the port could be accepted ahead of the reissued oldest one.
* The ``clk`` domain's reset is defined from the edge E at which the synchronized reset is asserted, with ``issue_ready`` and the SRAM write enables gated in the cycle before the registers clear at E + 1.
* The decimal sign checker (code 5) was added, because sign faults pass the mod-9 check.
* Retirement reads the head word into a retirement register at CK and retires from it in the next cycle.
* The status encoding, the opcode map and the APB register map are now fixed in "Lousada-VXU interface".
