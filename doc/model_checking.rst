Lousada-VXU model checking
==========================

The slice's main job besides arithmetic is ordering: it reads register state in RF, writes it back at retirement several cycles later, and throws away everything in flight when a check fails. We checked the rules for that with two small Murphi models before the working file's RTL was written. The protocol model covers the messages between the issue unit, the slice and the recovery unit. The pipeline model covers the slice from IS to RT, cycle by cycle, with the working file and its lookup. Both are explicit-state models for Rumur, in ``model/``, and ``make model`` builds and runs them (outside CI).

Protocol model
--------------

``model/vxu_protocol.m`` runs a program of four operations through a slice that holds at most two. Every operation reads the result of the one before it, so a version number stands for the data: the register file holds the number of the last operation retired, and an operation accepted behind another takes that one's number plus one. The slice is untimed. Results are checked clean or failed in any order, a failed oldest operation flushes the slice, and the pipes drain and the repair finishes at any later time. The completion and retry ports reach the core through an in-order queue, so the recovery unit can lag the slice by any number of cycles. The issue unit presents the next operation whenever it has one, and keeps presenting it until it has handled a retry.

The fault budget is two failed checks, one upset of a register-file copy and one reset of the ``clk`` domain. An operation whose operand comes from the register file while the copy is upset always fails its check. The reset has its own steps. At edge E the slice stops accepting and retiring (RESET_PENDING) and the core learns of the reset, at E + 1 the slice is cleared (IN_RESET), and it leaves reset when the core releases it.

Messages that a state does not expect are errors: a completion while the issue unit rewinds or with nothing outstanding, a second retry before the rewind, and ``issue_restart`` while the slice runs. The model also checks the following.

==================================================  ==================================================================
property                                            meaning
==================================================  ==================================================================
operands follow program order                       every accepted operation reads the version its program order implies
completion taken for another operation              each completion matches the core's oldest outstanding operation
operation written twice                             each operation reaches the register file at most once
retired operations are completed                    a write to the register file is always followed by its completion
completed operations are retired                    no completion without the write
accepted operations are accounted for               an accepted operation is in the slice, completed, or covered by a retry or reset the core has still to act on
program completes (liveness)                        from every reachable state the whole program can still complete
deadlock (stuck)                                    some rule is always enabled, the finished program included
==================================================  ==================================================================

Four switches each remove one design decision, and ``make model`` checks that each removal gives the expected counterexample (see Counterexamples).

Pipeline model
--------------

``model/vxu_pipeline.m`` fires one rule per ``clk`` cycle. The rule's parameters are the issue unit's choice for that cycle (no transfer, or LOAD, STORE, ADD or PERM with any thread and registers), whether ``issue_restart`` is pulsed, and whether an injected fault hits the oldest entry that reaches CK. An upset of a register-file copy can happen between any two edges. The issue unit keeps to the interface: a used source must have been written in program order, its newest producer must have been written before the transfer cycle, and nothing is presented between ``retry_valid`` and the ``issue_restart`` pulse.

The model holds the state that the specification gives for the working file and pipes:

* ``WF_DEPTH`` entries (4 here) with allocated, written, checked, failed, has-destination, thread, register, newest and data, allocated at the tail at the end of IS and freed at the head at RT;
* the RF and OS stage registers, the RF lookup registered as one select per used operand, and the SRAM read captured at the end of RF;
* the permute pipe P1 to P3 writing through port 1 at the end of cycle 5, and the add pipe A1 to A4 writing through port 2 at the end of cycle 6;
* CK one cycle after the write, and retirement of the oldest written and checked-clean entry at the following edge;
* the newest bit, set at the end of the owner's RF cycle and cleared in every older entry of the same thread and register at the same edge;
* the flush at one edge, ``retry_valid`` for one cycle, and ``issue_ready`` held low until the pipes are empty, the two-cycle repair (read, write) is done and ``issue_restart`` has been sampled;
* ``issue_ready`` as a register that counts a transfer at the current edge and no retirement, as in the specification's Working file section.

Data are triples of thread, register and version. Versions of one register are rebased at every retirement so that the register file holds version 0, and six versions keep every value in flight distinct. A program-order shadow of the register file is updated at issue and reset to the register file on a flush. The value an operand must see in OS is the shadow less the writes of the operation itself and of the one younger operation already in RF.

Idle fields are undefined: unused source fields, stage registers without an operation, the tag of a free entry, and the data of an entry that is free or not yet written, except while the OS stage's select points at it. Reading an undefined field is an error in Rumur, so a read of a freed entry after its data stopped being guaranteed is caught as well.

==================================================  ==================================================================
check                                               meaning
==================================================  ==================================================================
operand differs from program order                  every used operand read in OS equals the shadow's thread, register and version
lookup differs from the newest older producer       the newest-bit lookup equals the newest entry allocated before the reader and not freed
two entries hit one lookup                          the selects are one-hot
read of an unwritten entry                          the selected entry is written, or was freed after being written
read of a freed entry after its data was lost       freed data is kept for the OS read that selected it
register-file read and write of one address         an SRAM word that an operand uses is never read at the edge that writes it
both write ports on one entry                       the two write ports never meet on one entry
permute or add write to an entry it does not own    a write goes to an allocated, unwritten entry
entry allocated with an owner                       allocation takes a free entry that no operation in flight refers to
one owner per entry (invariant)                     no two stages refer to one entry, and each refers to an allocated, unwritten entry
retirement out of program order                     each retirement writes the next version of its register
working file is contiguous from the head            allocated entries are exactly the ``used`` entries from the head
at most one newest entry per register               the newest bits never mark two entries of one register
issue_ready only with room                          ``issue_ready`` is high only in RUNNING with a free entry
working file drains and issue_ready returns         liveness: from every state, an empty working file with ``issue_ready`` high can be reached
deadlock (stuttering)                               no state whose every transition leads back to itself
==================================================  ==================================================================

Cover properties make sure that the cases of interest are reached: both write ports in one cycle, a lookup that hits the entry retiring at the same edge, an operand read from an entry freed at the last edge, a reader that writes the register of its producer (ADD r4 = r4 + r5), a full working file, and retries with and without repair. A cover that is never reached fails the run.

Size and run times
------------------

The pipeline model is run in two configurations, because with two threads of two registers each an earlier version of the model had not finished after five minutes (4.8 million states explored and more than 3 million still queued). One thread with two registers checks the register match, and two threads with one register each checks the thread match.

The figures below come from ``make model`` with four threads on the project machine, which was shared with other jobs at the time.

=========================================================  ==========  ===========  ======
run (make target)                                          states      rules fired  time
=========================================================  ==========  ===========  ======
protocol (``model-protocol``)                              6,223       16,076       < 1 s
pipeline, 1 thread, 2 registers (``model-pipeline-1t2r``)  1,678,463   4,078,735    156 s
pipeline, 2 threads, 1 register (``model-pipeline-2t1r``)  659,815     1,445,707    41 s
=========================================================  ==========  ===========  ======

Most of the pipeline run time is the liveness proof, and the first configuration explores its states in 46 s without it. Its time varied between 156 s and 188 s over runs with the machine under different loads. The whole ``make model`` target, with the six counterexample runs, took 4 min 57 s.

The final run printed:

.. code-block:: text

   protocol: pass, 6223 states, 16076 rules fired in 0s.
   pipeline_1t2r: pass, 1678463 states, 4078735 rules fired in 156s.
   pipeline_2t1r: pass, 659815 states, 1445707 rules fired in 41s.
   protocol_no_restart: counterexample as expected: invariant "operands follow program order" failed
   protocol_no_repair: counterexample as expected: liveness property "program completes" violated:
   protocol_reset_ungated: counterexample as expected: invariant "retired operations are completed" failed
   protocol_early_release: counterexample as expected: invariant "operands follow program order" failed
   pipeline_newest_at_allocation: counterexample as expected: Assertion failed: ...: lookup differs from the newest older producer
   pipeline_early_dependent: counterexample as expected: Assertion failed: ...: read of an unwritten entry

Four threads
~~~~~~~~~~~~

The derivative ``vxu_t4`` has four threads (``THREADS`` = 4). Each register-file copy then holds 128 words addressed by thread and register, and the 2-bit thread goes into the working file's tag, the lookup compare, the repair address and the thread field of UNCORRECTABLE_LAST. The pipeline and its latencies are those of ``vxu``, so only the model's thread count changes. ``make model-t4`` runs the pipeline model with four threads of one register each and three variants that must fail. It is not part of ``make model`` because the pass run takes about nine minutes.

The figures below come from ``make model-t4``, with four checker threads for the pass run and one for the variants.

=========================================================  =========  ===========  ======
run (make target)                                          states     rules fired  time
=========================================================  =========  ===========  ======
pipeline, 4 threads, 1 register (``model-pipeline-4t1r``)  5,206,716  13,073,478   528 s
=========================================================  =========  ===========  ======

Every cover was reached. The state search took about three minutes and the liveness proof the rest, which runs on one checker thread. The checker used at most 490 MB. An earlier run of the same target took 507 s. The run has a time limit of 1800 s instead of the 300 s of the other runs.

The failing variants stop at the first error:

=============================================================================  =============================================
variant (make target)                                                          first error
=============================================================================  =============================================
newest bit set at allocation (``model-pipeline-4t1r-newest-at-allocation``)    lookup differs from the newest older producer
dependent issued three cycles early (``model-pipeline-4t1r-early-dependent``)  read of an unwritten entry
lookup without the thread (``model-pipeline-4t1r-lookup-without-thread``)      two entries hit one lookup
=============================================================================  =============================================

The first two give the traces of the Counterexamples section in one thread. The third removes the thread from the lookup's compare, leaving the register alone. A LOAD of r0 in one thread is followed five cycles later by a LOAD of r0 in another thread, and one cycle after that by a STORE of r0 in the first. In the STORE's RF cycle both LOADs are in the working file with their newest bits set, and both hit.

``Thread`` is a scalarset. In the model text a thread is only compared for equality, used as the index of an array over threads, copied from one field to another, and ranged over by rulesets and quantifiers. It is never ordered, never used in arithmetic and never named as a constant. Every rule and property therefore treats all threads alike, and Rumur's symmetry reduction keeps, in most cases, one representative of states that differ only by a renaming of threads, so the state counts are of such classes rather than of states. This symmetry shows that within one run no thread is special. It does not carry a result from two threads to four, which is why we ran four. With four threads the working file can hold producers of four threads at once, so a lookup must miss entries of up to three other threads.

The model's thread is an abstract value, and the RTL encodes it in two bits. Threads 0 and 2 differ only in bit 1, and threads 0 and 1 only in bit 0. A compare, write enable or address that drops or swaps a bit makes two threads alias, which the model cannot see. The testbench must therefore cover the SRAM address, the working file's tag and lookup, the repair address and UNCORRECTABLE_LAST with producers and readers in every pair of threads. UNCORRECTABLE_LAST is outside the model in any case, with the other status bits. Four threads with two registers each were not run, so the register compare is checked by ``model-pipeline-1t2r`` alone, as for ``vxu``.

What the models leave out
-------------------------

The protocol model has one instruction stream and no threads, and every operation depends on the one before. It has no cycle timing, so it shows which orders of events are possible but not how many cycles they take. The slice holds two operations and the program has four.

The pipeline model leaves out the opcode modifiers, the status bits and all arithmetic, and carries no store data past the operand read. MOVE, SHIFT and ROTATE use a subset of PERM's operands and the reserved opcodes behave like a STORE without a source, so they are not issued separately. The load port is always valid, and a load parity error is one of the injected faults at CK, as is a retirement-parity error. Operand parity errors mark the entry at the end of OS instead of in P1 or A1, which changes nothing because retirement waits for the check. The working file has 4 entries rather than 12, at most one injected check fault and one upset copy occur per run, and the repair takes two cycles. A register upset in one copy is taken to affect every operand that reads it. Reset is only in the protocol model. The issue unit's program is free, so the pipeline model cannot show a wrong operation being accepted after a retry (the protocol model covers that).

Neither model covers APB, the injection handshake, the clock-domain crossings or scan.

Decisions
---------

Writing the models forced these choices, which the interface and the specification now carry or should carry:

#. ``issue_restart`` is pulsed only in answer to a retry. When a reset comes before the issue unit has answered a retry, the reset supersedes it, and a pulse that the slice sees while in reset is ignored.
#. After a reset the slice raises ``issue_ready`` without waiting for ``issue_restart``. It is therefore the core's duty not to present, after the release edge, an operation it was presenting before the reset: the issue unit must have rewound to the oldest operation not completed before the release (or keep ``issue_valid`` low until it has). The interface's Resets section should state this rule.
#. The ``issue_ready`` register uses the specification's conservative count (a transfer assumed at the current edge, no retirement counted). The model was first run with a count that included the current edge's transfer and retirement. Both pass, and the conservative one allows a subset of the transfer sequences.
#. A flush clears the valid bits of every stage at the flush edge, so in the pipeline model the pipes are empty at once. The protocol model lets the drain take any time. Both pass.
#. The model resets the head and tail pointers to entry 0 at a flush. Keeping them would be equally correct.
#. The dependent-issue rule has two cycles of margin. With the issue unit allowed to run two cycles ahead of it (``make model-pipeline-dependent-margin``, 2,762,973 states, 93 s, not part of ``make model``), every operand still reads the right value, because the working file is read in OS, two cycles after issue. Three cycles ahead gives a read of an unwritten entry. We keep the rule as the interface states it.

Counterexamples
---------------

Each counterexample below comes from a variant that removes one decision, built by ``make model`` with one checker thread so that the trace is a shortest one. Each one should become a directed testbench case. Cycle 0 is the transfer cycle of the first operation named. A permute-pipe operation is written at the end of cycle 5, checked in cycle 6 and retires at the end of cycle 7. A failed one flushes at that edge instead, with ``retry_valid`` high in cycle 8. An add-pipe operation is one cycle later throughout.

No restart handshake (``model-protocol-no-restart``)
   Operation N is accepted and fails its check, and the slice flushes. The pipes drain and ``issue_ready`` returns before the core has acted on the retry. The issue unit is still presenting N + 1, which is accepted with N's operands missing, and its completion is later taken for N's. The model reports ``operands follow program order``.

   Testbench case: LOAD t0 r1 in cycle 0 with a parity error in ``load_parity`` bit 0 in cycle 2. From cycle 8 (``retry_valid``) present an independent younger operation (LOAD t0 r3) and hold ``issue_valid`` high for 20 cycles without ``issue_restart``. ``issue_ready`` must stay low throughout. Then drop ``issue_valid``, pulse ``issue_restart`` in cycle 28 and present the LOAD t0 r1 again with good parity from cycle 29. ``issue_ready`` must not be high before cycle 29, the first completion after the retry must be the reissued LOAD, and r1 and r3 must match the reference model. A second run pulses ``issue_restart`` in cycle 8 itself, the earliest allowed cycle.

No register repair (``model-protocol-no-repair``)
   A register-file copy is upset under an operation that reads the register from the SRAM. The operation fails, is flushed and reissued, reads the same bad copy and fails again, for ever. The model reports the liveness property ``program completes``.

   Testbench case: write t0 r7 and t0 r8 with LOAD and let both complete. Flip one data bit of t0 r7 in copy A (through the INJECT register's register-file target, or by a deposit into the SRAM model). Issue ADD t0 r9 = r7 + r8 in cycle 0. Operand A fails its parity check, the slice flushes at the end of cycle 8, and ``retry_valid`` is high in cycle 9. Pulse ``issue_restart`` in cycle 9 and reissue the ADD. ``issue_ready`` must stay low until the repair has written all three copies. The reissued ADD must complete with the reference result and no second retry. RETRIES must read 1, and afterwards all three copies of t0 r7 must hold the same word with good parity.

Reset not gated (``model-protocol-reset-ungated``)
   An operation is checked clean at the head when the synchronized reset is asserted at edge E. Without the gate it writes the register file in the cycle after E, but ``complete_valid`` is cleared at E + 1, so the core reissues an operation that has already taken effect. The model reports ``retired operations are completed``. With only the issue port left ungated (a variant run by hand, not part of ``make model``), the model finds an operation accepted in the cycle after E, after the core has already rewound, and dropped at E + 1 with nothing left to tell the core (``accepted operations are accounted for``).

   Testbench case: write t0 r1, then issue STORE t0 r1 in cycle 0, with ``issue_valid`` held high on further operations. Repeat with ``rst_n`` falling so that the synchronized reset is asserted at the end of each cycle from 4 to 9, and at several phases within the cycle (300 ps before the edge among them). In every run ``store_valid`` and ``complete_valid`` must appear together or not at all, no transfer may take place in the cycle after E, and a MOVE t0 r2 issued in place of the STORE must change r2 in the register file exactly when its completion was reported.

Release before rewind (``model-protocol-early-release``)
   Operation N is accepted, the reset clears it, and the core releases the reset before its issue unit has rewound. The issue unit, still presenting N + 1, is accepted first. The model reports ``operands follow program order``.

   Testbench case: this rule binds the core, so the testbench's issue driver follows it and the testbench asserts that the first transfer after every release is the oldest operation not completed. Directed run: LOAD t0 r1 in cycle 0, assert ``rst_n`` in cycle 2, release it 10 cycles later with the LOAD presented again from the cycle after the release. ``issue_ready`` must be high in the cycle after the release edge, and the first completion must be the LOAD.

Newest bit set at allocation (``model-pipeline-newest-at-allocation``)
   LOAD t0 r0 is issued, and ADD t0 r0 = r0 + r0 is issued in cycle 6, the first cycle the dependent-issue rule allows, while the LOAD's entry is still in the working file. When the newest bit is set at allocation, the ADD's own allocation clears the LOAD's newest bit one cycle before the ADD's lookup, so the lookup misses and reads the old register-file word. The model reports ``lookup differs from the newest older producer``.

   Testbench case: LOAD t0 r0 = X and let it complete. LOAD t0 r0 = Y in cycle 0 and ADD t0 r0 = r0 + r0 (8-bit elements) in cycle 6. The ADD's lookup in cycle 7 must hit the LOAD's entry as it retires at the end of that cycle, and the ADD must produce Y + Y, not X + X. Repeat with the ADD in cycle 7, when it reads Y from the register file, and with an ADD t0 r0 = r0 + r0 producer in cycle 0 and the consumer in cycle 7.

Dependent issued three cycles early (``model-pipeline-early-dependent``)
   A STORE of r0 issued three cycles before the dependent-issue rule allows selects the producer's entry in RF and reads it in OS in the cycle at whose end the producer writes it. The model reports ``read of an unwritten entry``. This is a broken issue contract, not a slice bug.

   Testbench case: a negative test of the testbench's own contract assertion. LOAD t0 r0 in cycle 0 and STORE t0 r0 in cycle 3. The testbench's dependent-issue assertion must fire. With the STORE in cycle 4 or 5 it must fire as well, although the slice would still read the right value (see Decisions).
