Lousada-VXU interface
=====================

Lousada-VXU is the checked 128-bit vector execution slice of the core. The issue unit hands it one decoded operation per cycle, the slice reads up to three source registers of the issuing thread, executes the operation in the permute pipe or the add pipe, checks the result, and retires results in order into the register file or onto the store port. Every retired operation produces one completion. When a check fails, the slice discards all work in flight and asks the core's recovery unit to reissue.

This document gives everything that can be seen at the ports and the APB registers. It covers three variants: ``vxu``, the block for a two-thread core, ``vxu_t4``, the derivative for a four-thread core (release 1.5), and ``vxu_c``, the two-thread slice in a shorter outline (release 1.6), which differ only where stated. ``vxu_c`` has the ports and registers of ``vxu`` and differs from it only in REVISION and in the places of its pins. Timing is in cycles of ``clk`` unless stated otherwise. Cycle 0 of an operation is the cycle at whose end ``issue_valid`` and ``issue_ready`` are both sampled high (the transfer edge).

Ports
-----

All outputs are driven from registers placed at the slice's edge. Inputs of the ``clk`` domain are registered at the edge before use, apart from the asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - SW
     - main clock: 1.0 GHz in the 1.0 GHz speed grade, 1.1 GHz (909 ps) in the 1.1 GHz grade (release 1.3); the grades differ in nothing else seen at the ports
   * - ``rst_n``
     - in
     - SW
     - reset of the ``clk`` domain, active low, asynchronous (synchronized inside)
   * - ``issue_valid``
     - in
     - W
     - an operation is presented
   * - ``issue_opcode[7:0]``
     - in
     - W
     - operation class in bits 7:4, modifier in bits 3:0
   * - ``issue_thread``
     - in
     - W
     - thread (0 or 1) of all sources and the destination; ``issue_thread[1:0]`` (0 to 3) in ``vxu_t4``
   * - ``issue_src1[4:0]``
     - in
     - W
     - register of operand A
   * - ``issue_src2[4:0]``
     - in
     - W
     - register of operand B
   * - ``issue_src3[4:0]``
     - in
     - W
     - register of operand C
   * - ``issue_dst[4:0]``
     - in
     - W
     - destination register
   * - ``issue_restart``
     - in
     - W
     - one-cycle pulse from the issue unit after a retry (see Retry)
   * - ``issue_ready``
     - out
     - W
     - the slice accepts a transfer at the end of this cycle
   * - ``complete_valid``
     - out
     - W
     - one operation has retired
   * - ``complete_thread``
     - out
     - W
     - thread of the retired operation; ``complete_thread[1:0]`` in ``vxu_t4``
   * - ``complete_status[3:0]``
     - out
     - W
     - status of the retired operation (see Status)
   * - ``retry_valid``
     - out
     - W
     - one-cycle pulse: all operations not completed were discarded
   * - ``load_valid``
     - in
     - S
     - load data is presented
   * - ``load_data[127:0]``
     - in
     - S
     - load data
   * - ``load_parity[15:0]``
     - in
     - S
     - odd parity of each byte of ``load_data``
   * - ``store_valid``
     - out
     - N
     - a STORE retires in this cycle
   * - ``store_data[127:0]``
     - out
     - N
     - store data
   * - ``store_parity[15:0]``
     - out
     - N
     - odd parity of each byte of ``store_data``
   * - ``apb_pclk``
     - in
     - W
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - W
     - reset of the APB domain, active low, asynchronous (synchronized inside)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - W
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - W
     - APB byte address
   * - ``apb_pwdata[31:0]``
     - in
     - W
     - APB write data
   * - ``apb_prdata[31:0]``
     - out
     - W
     - APB read data
   * - ``apb_pready``
     - out
     - W
     - APB transfer complete
   * - ``apb_pslverr``
     - out
     - W
     - APB transfer error
   * - ``scan_en``
     - in
     - W
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - W
     - test mode: both reset synchronizers are bypassed
   * - ``scan_in[8:0]``
     - in
     - W
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``apb_pclk``
   * - ``scan_out[8:0]``
     - out
     - W
     - scan chain outputs

Data words
----------

A register holds 128 data bits and 16 parity bits. Byte *k* is ``data[8k+7:8k]``, and its parity bit *k* makes the number of ones in the byte and the bit odd, so a zero byte has parity 1. The load and store ports carry the same format. In the register file, copy bits 63:0, bits 127:64 and the 16 parity bits are held in three separate macros.

A packed-decimal word holds 31 digits and a sign. The sign is ``data[3:0]``, and digit *i* (*i* = 0 for the least significant) is ``data[4i+7:4i+4]``. Digits 0 to 9 are valid, and so are the signs C (plus) and D (minus). Every other digit or sign is invalid. A zero with sign D is a valid zero.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 8 10 52

   * - class
     - ``opcode[7:4]``
     - modifier
     - pipe
     - operands
     - result
   * - MOVE
     - 0
     - ignored
     - permute
     - A
     - A
   * - LOAD
     - 1
     - ignored
     - permute
     - none
     - the load data presented in cycle 2
   * - STORE
     - 2
     - ignored
     - permute
     - A
     - A leaves on the store port at retirement, no register is written
   * - PERM
     - 3
     - ignored
     - permute
     - A, B, C
     - result byte *j* is source byte ``C.byte[j][4:0]`` of the 32 bytes A (0 to 15) and B (16 to 31). Bits 7:5 of each byte of C are ignored
   * - SHIFT
     - 4
     - bit 0: 0 left, 1 right, bits 3:1 ignored
     - permute
     - A, C
     - A shifted logically by ``C[6:0]`` bits (0 to 127), zeros shifted in
   * - ROTATE
     - 5
     - bit 0: 0 left, 1 right, bits 3:1 ignored
     - permute
     - A, C
     - A rotated by ``C[6:0]`` bits
   * - ADD
     - 6
     - bits 2:0: element size, bit 3 ignored
     - add
     - A, B
     - element-wise A + B modulo 2^n
   * - SUB
     - 7
     - bits 2:0: element size, bit 3 ignored
     - add
     - A, B
     - element-wise A - B modulo 2^n
   * - DADD
     - 8
     - ignored
     - add
     - A, B
     - packed-decimal A + B
   * - DSUB
     - 9
     - ignored
     - add
     - A, B
     - packed-decimal A - B

The element size code in ``opcode[2:0]`` is 0 for 8 bits, 1 for 16, 2 for 32, 3 for 64 and 4 for 128. Classes 10 to 15, and ADD or SUB with a size code of 5 to 7, are reserved. A reserved operation reads no operand, writes no register, and completes with status ILLEGAL, with the latency of the permute pipe. Modifier bits that the table marks as ignored have no effect.

Operand A is register ``issue_src1``, B is ``issue_src2`` and C is ``issue_src3``, all of thread ``issue_thread``. Every class other than STORE and the reserved ones writes ``issue_dst`` of the same thread. An operand that the class does not use is not read, not looked up in the working file and not checked, and its source field is ignored.

Decimal addition
~~~~~~~~~~~~~~~~

DSUB is DADD with the sign of B inverted. When both operands are valid, the exact sum is formed. Its sign nibble is C when the exact sum is zero or positive and D when it is negative, and its digits are the low 31 digits of the exact magnitude. When the magnitude is 10^31 or more, status DOVF is set, and the truncated result keeps the sign of the exact sum, which can give D with all digits zero. For example +5 + +7 gives +12 (``...0012C``), +3 + -5 gives -2 (``...002D``), and -(10^31 - 1) + -2 gives D with digits ``000...001`` and DOVF.

When either operand holds an invalid digit or sign, the result is +0 (all digits zero, sign C) and status DINV is set. DOVF is then clear.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - bit
     - name
     - set when
   * - 0
     - DINV
     - DADD or DSUB had an operand with an invalid digit or sign
   * - 1
     - DOVF
     - DADD or DSUB overflowed 31 digits
   * - 2
     - CARRY
     - ADD: some element carried out of its top bit. SUB: some element borrowed (A below B as unsigned numbers)
   * - 3
     - ILLEGAL
     - the operation is reserved

Status bits that do not apply to an operation's class are zero. Status bits report results, never errors, and do not cause a retry.

Issue
-----

A transfer takes place at every rising edge of ``clk`` at which ``issue_valid`` and ``issue_ready`` are both high. ``issue_ready`` comes from a register and never depends on ``issue_valid`` in the same cycle. When ``issue_valid`` is low the other issue inputs are ignored. The slice accepts one operation per cycle for as long as its working file has room. In a sustained stream of independent operations from all threads, ``issue_ready`` stays high and one operation retires in every cycle.

The issue unit must keep these rules. The slice does not check them, and the testbench asserts them:

#. Dependent issue. An operation that reads register *r* of thread *t* as a used operand is issued no earlier than 6 cycles after an older permute-pipe operation that writes *r* of *t*, and no earlier than 7 cycles after an older add-pipe operation that writes it. In other words it is issued no earlier than the cycle after the producer's result is written into the working file.
#. Registers are written before they are read. After power-up the register file is unknown, and a reset of the slice leaves the register file as it was. The core must write every register (for example with LOAD) before an operation reads it.
#. Memory order. The slice orders nothing in memory. Store data leaves only at retirement, so the core must hold or forward a LOAD that may alias an older STORE until that STORE has completed.
#. After ``retry_valid``, the issue unit withdraws what it presents, reissues from the oldest operation not completed, and pulses ``issue_restart`` (see Retry).

Load data
~~~~~~~~~

For a LOAD transferred in cycle 0, the load-store unit presents ``load_valid`` high with the data and parity in cycle 2. The data is registered at the south edge at the end of cycle 2. ``load_valid`` in any cycle that is not the data cycle of a LOAD is ignored. A LOAD whose data cycle has ``load_valid`` low, or whose data fails its parity check, is treated as a failed load check and is retried. There is no back-pressure on the load port.

Completion and store
--------------------

Operations retire in the order in which they were accepted, over all threads, at most one per cycle. Each retirement raises ``complete_valid`` for one cycle with the operation's thread and status. A retiring STORE raises ``store_valid`` in the same cycle, with the value of A and its parity. The store port has no back-pressure.

The result of a permute-pipe operation is written into the working file at the end of cycle 5 and of an add-pipe operation at the end of cycle 6. The result is checked in the next cycle and the operation can retire at the end of the cycle after that. A permute-pipe operation therefore completes in cycle 8 at the earliest and an add-pipe operation in cycle 9, and later when an older operation has not retired yet.

A retiring operation writes its destination in all three register-file copies at the edge at which it retires. An operation whose cycle 1 comes after that edge reads the new value from the register file, and one whose cycle 1 is at or before it reads it from the working file. Both give the same value, so the order in which a write and a read of one register meet is never visible at the ports.

Checks and retry
----------------

Every result is checked before it retires.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - code
     - checker
     - what it compares
   * - 0
     - operand parity
     - each byte of each used operand against its parity bit
   * - 1
     - load
     - each byte of the load data against ``load_parity``, and ``load_valid`` in the data cycle
   * - 2
     - parity prediction
     - each result byte of the permute pipe against the parity predicted from the source parity and the bits crossing the byte boundary
   * - 3
     - binary residue
     - the mod-15 residue of an ADD or SUB result against the residue predicted from the operands and each element's carries
   * - 4
     - decimal residue
     - the mod-9 sum of the 31 result digits against the sum predicted from the operands' digits and signs (not applied when DINV is set)
   * - 5
     - decimal sign
     - the result sign nibble and the effective operation against a second, separately built copy of the sign logic
   * - 6
     - retirement parity
     - each byte of the word read at the head of the working file, before it reaches the register file or the store port

A failed check marks the operation. When a marked operation is the oldest one, nothing retires. At the edge at which the failed operation would have retired, every operation in flight is discarded, including one transferred at that edge, and ``issue_ready`` goes low. ``retry_valid`` is high for exactly one cycle, the cycle in which the failed operation would have completed. Completions are never taken back: an operation that completed before the retry has taken effect and is not reissued.

Operations younger than the failed one may also have been marked. They are discarded without being counted (see the counters below), and a real fault shows again when they are reissued.

Retry
~~~~~

After ``retry_valid``, the issue unit must stop presenting its old stream, prepare to reissue from the oldest operation that has not completed, and then assert ``issue_restart`` for one cycle, in the ``retry_valid`` cycle or later. ``issue_ready`` stays low until then, and rises two cycles after the cycle in which ``issue_restart`` is high, or, after a register repair, five cycles after the ``retry_valid`` cycle if that is later. An ``issue_restart`` before the ``retry_valid`` cycle or after ``issue_ready`` has risen is ignored. Without this handshake an operation that the issue unit was still presenting when ``retry_valid`` rose could be accepted ahead of the reissued oldest one, and its completion, which carries no identifier, would be taken for the oldest one's.

Register repair
~~~~~~~~~~~~~~~

When the failed operation's fault was an operand parity error on an operand read from the register file (not from the working file), the slice repairs that register before ``issue_ready`` returns. When more than one used operand read from the register file has a parity error, the register of the first of them in the order A, B, C is repaired, and the reissue that fails again repairs the next. The slice reads the word from all three copies and writes back to all three copies a word in which each byte and its parity bit come from the first copy, in the order A, B, C, with good parity. When a byte is bad in every copy it is left as copy A holds it, and the repair is counted once in UNCORRECTABLE, with the thread, register and byte mask recorded in UNCORRECTABLE_LAST. The reissued operation then fails again, and the recovery unit's own retry limit ends the loop, after which the core must rewrite the register.

Without the repair, a single upset bit in one copy would be retried for ever, although two good copies exist.

Resets
------

Each domain has its own reset, which is synchronized by two flip-flops in that domain. Both clocks must run during a reset. Reset assertion and release take effect two or three edges after the port changes.

The ``clk`` domain takes any ``rst_n`` pulse that its synchronizer samples, but the APB side learns of a ``clk`` reset through a synchronizer of its own. For the APB side to see it, ``rst_n`` must be held low for at least two ``apb_pclk`` periods (20 ns at 100 MHz), in both variants. A shorter reset can come and go between two ``apb_pclk`` edges unseen, and a snapshot that was VALID before it then stays VALID while the ``clk`` side may already have taken a new copy of the cleared counters. ``apb_presetn`` has no minimum beyond its synchronizer's two ``apb_pclk`` edges.

``clk`` domain
~~~~~~~~~~~~~~

Let E be the edge at which the synchronized ``clk`` reset is asserted. In the cycle after E the slice accepts no transfer (``issue_ready`` is low) and nothing retires or writes the register file. ``complete_valid`` and ``store_valid`` in that cycle still report a retirement at edge E, which has taken effect. From edge E + 1 until the edge at which the synchronized reset is released the domain is in reset: ``issue_ready``, ``complete_valid``, ``retry_valid`` and ``store_valid`` are low, load data is ignored, and the working file, the pipes and the counters are cleared. The register file keeps its contents. An operation that had not completed when the reset was asserted is lost, and the core reissues it. ``issue_ready`` rises in the cycle after the release edge, and a transfer is accepted in that cycle. No ``issue_restart`` is needed after a reset, so the issue unit must have withdrawn its old stream and be ready to reissue from the oldest operation not completed before ``rst_n`` is released. Otherwise a stale operation still presented at the release is accepted.

The APB side sees the start and the end of a ``clk`` reset two or three ``apb_pclk`` edges after the synchronized reset changes, and its rules for a ``clk`` reset follow that view. A snapshot request or an arming write just after the release is therefore ignored or refused as during the reset. While the APB side sees a ``clk`` reset, APB accesses to the registers of the ``clk`` domain (marked in the register table) complete at once with ``apb_pslverr`` set, and an injection request or a snapshot request that is outstanding is withdrawn, so both handshakes return to idle.

APB domain
~~~~~~~~~~

While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are low and no transfer completes. The APB registers return to their reset values (every checker enabled, injection disarmed). The ``clk`` domain keeps working and picks up those values two or three ``clk`` edges after they change. A disarm of the injection by the APB reset also disarms it on the ``clk`` side.

APB registers
-------------

The APB slave has one wait-free access phase: ``apb_pready`` is high in the access phase of every transfer, so a transfer takes two ``apb_pclk`` cycles. A write takes effect at the ``apb_pclk`` edge that ends its setup phase, one cycle before the transfer completes, and a write held in its access phase by an APB reset takes effect at the first edge after the reset. Read data and ``apb_pslverr`` are valid in the access phase. ``apb_paddr[1:0]`` is ignored. An access to an address that is not in the table completes with ``apb_pslverr`` set, reads zero and writes nothing. Writes to read-only fields are ignored and, outside a ``clk`` reset, complete without ``apb_pslverr``. Bits that the table does not name read 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - CHECK_EN
     - RW
     - 0x7F
     - bit *n* enables checker *n* of the checker table (bits 6:0)
   * - 0x004
     - INJECT
     - RW
     - 0
     - bits 3:0 target, 7:4 byte, 10:8 bit, 13:12 copy, bit 30 DONE (RO), bit 31 ARM
   * - 0x008
     - SNAPSHOT
     - RW
     - 0
     - write 1 to bit 0 to request a snapshot, with bit 2 (CLEAR) set to clear the counters as they are copied. Read: bit 0 BUSY, bit 1 VALID, bit 2 reads 0
   * - 0x010
     - RETRIES
     - RO, clk
     - 0
     - number of retries (bits 15:0)
   * - 0x014 + 4 *n*
     - ERRORS_n
     - RO, clk
     - 0
     - number of retries caused by checker *n*, *n* = 0 to 6 (0x014 to 0x02C)
   * - 0x030
     - UNCORRECTABLE
     - RO, clk
     - 0
     - number of repairs that found a byte bad in every copy
   * - 0x034
     - UNCORRECTABLE_LAST
     - RO, clk
     - 0
     - bits 15:0 byte mask, 20:16 register, 25:24 thread, of the last uncorrectable repair (bit 25 reads 0 in ``vxu``)
   * - 0x038
     - REVISION
     - RO
     - 0x00010403, 0x01010502, 0x02010601
     - bits 31:24 variant (0 ``vxu``, 1 ``vxu_t4``, 2 ``vxu_c``), 23:16 major release, 15:8 minor release, 7:0 metal revision of the layout; ``vxu`` reads 0x00010400 at release 1.4, 0x00010401 at release 1.4.1, 0x00010402 at release 1.4.2 and 0x00010403 at release 1.4.3, ``vxu_t4`` reads 0x01010500 at release 1.5, 0x01010501 at release 1.5.1 and 0x01010502 at release 1.5.2, ``vxu_c`` reads 0x02010600 at release 1.6 and 0x02010601 at release 1.6.1

Counters
~~~~~~~~

The counters live in the ``clk`` domain. They are 16 bits wide, saturate at 0xFFFF and clear only on a ``clk`` reset. At each retry RETRIES counts one, and ERRORS_n counts one for each checker *n* that marked the failed (oldest) operation. UNCORRECTABLE counts three ``clk`` edges after RETRIES counts the same retry, so a snapshot or a clear can fall between the two. The counter registers read a snapshot. Writing 1 to SNAPSHOT bit 0 sets BUSY and clears VALID. The ``clk`` side then copies every counter at one edge, and BUSY clears and VALID sets two to four ``apb_pclk`` cycles after the write completes. A read of a ``clk``-domain register while VALID is clear, or while the ``clk`` domain is in reset, returns zero with ``apb_pslverr``. A snapshot request while BUSY, or while the ``clk`` domain is in reset, is ignored without an error.

From release 1.4.1 a snapshot may also clear the counters. A write to SNAPSHOT with bits 0 and 2 set requests a clearing snapshot: at the ``clk`` edge that copies the counters, RETRIES, ERRORS_0 to ERRORS_6 and UNCORRECTABLE restart from zero, and an event at that edge counts from zero, so that the counter reads 1 after it. The copy holds the counts up to that edge, and the restarted counters every event after it, so that no event is lost or counted twice between two clearing snapshots. A saturated counter restarts as well. UNCORRECTABLE_LAST is copied and not cleared. Bit 2 without bit 0 requests nothing and clears nothing. A clearing request that is ignored (while BUSY, or while the ``clk`` domain is in reset) clears nothing, and neither does a request that an APB reset withdraws before the ``clk`` side has taken it; the ``clk`` side may still take the copy then, without clearing. A ``clk`` reset clears the counters as before. CLEAR is not stored for software: bit 2 reads 0. The ``clk`` side takes CLEAR as data held with the request, like the injection fields, which holds while ``clk`` runs at least four times as fast as ``apb_pclk`` (both speed grades run it ten or eleven times as fast).

Error injection
~~~~~~~~~~~~~~~

INJECT arms a one-shot fault. A write with ARM set and a valid target arms it, when no injection is outstanding. A write with ARM clear disarms an outstanding injection. The ``clk`` side picks the request up through a handshake, and the next operation that passes the target's point takes the fault. Once the operation that took the fault has either caused a retry or retired, ARM clears and DONE sets. When the operation is discarded by a retry that another operation caused, the fault is armed again on the ``clk`` side, so that every injected fault is retried once. At target 6 the same holds for an operation that fails another check: only checker 6 judges the fault, and it judges no operation that failed another check, so that operation's retry arms the fault again for the next operation that retires with a register write or a store. A write with ARM set while an injection is outstanding, with a reserved target, or while the ``clk`` domain is in reset, completes with ``apb_pslverr`` and changes nothing. The target, byte, bit and copy fields change only on a write that arms.

ARM reads 1 from an accepted arming write until the handshake has returned to idle, and an arming write is accepted only while ARM reads 0. DONE sets in the cycle in which ARM clears after the fault has resolved, and clears only on the next arming write or an APB reset. A disarming write clears ARM at once. When the faulty operation resolves at the same moment, ARM instead stays high for a few ``apb_pclk`` cycles and DONE sets. When the fault had already been taken, a disarm leaves DONE clear and the later outcome is ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - target
     - point
     - fault
   * - 0
     - operand A register
     - bit (byte, bit) of A is inverted for the next operation that uses A
   * - 1
     - load register
     - bit (byte, bit) of the load data is inverted for the next LOAD
   * - 2
     - permute pipe result
     - bit (byte, bit) of the result is inverted after parity prediction, for the next permute-pipe operation other than a reserved one
   * - 3
     - binary adder result
     - bit (byte, bit) of the sum is inverted before its parity is generated, for the next ADD or SUB
   * - 4
     - decimal adder result
     - bit (byte, bit) of the sum is inverted before its parity is generated, for the next DADD or DSUB with valid operands
   * - 5
     - decimal sign
     - bit ``bit[1:0]`` of the result sign nibble is inverted, for the next DADD or DSUB with valid operands
   * - 6
     - working-file head
     - bit (byte, bit) of the word read for retirement is inverted, for the next operation that retires with a register write or a store
   * - 7
     - register-file write
     - bit (byte, bit) of the word written into copy ``copy`` (0 A, 1 B, 2 C, 3 all three) is inverted at the next retirement that writes a register

Targets 8 to 15 are reserved. A fault at targets 0 to 6 is found by the matching checker when that checker is enabled, and the operation is retried. With the checker disabled, the faulty result retires and DONE sets, unless a later checker finds it. A byte with bad parity keeps its parity bit through MOVE, LOAD, STORE, PERM, SHIFT and ROTATE, so a fault at target 0 or 1 on a permute-pipe operation is still found by the parity prediction or the retirement parity when those are enabled. A target 4 fault in byte 0, bits 3:0, lands in the sign nibble and is found by the decimal sign checker, not by the decimal residue. A fault at target 7 is taken and done at the retirement, and shows later as an operand parity error when the register is read through the damaged copy (operand A reads copy A, B copy B and C copy C).

Test
----

``scan_en`` shifts the nine scan chains, eight on ``clk`` and one on ``apb_pclk``. ``scan_mode`` must be high throughout test. It bypasses the two reset synchronizers, so that ``rst_n`` and ``apb_presetn`` reach the registers directly. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``. The chain lengths and inversions are recorded by the flow. In functional use ``scan_en`` and ``scan_mode`` are low and the scan outputs carry no meaning.

Pin positions
-------------

``vxu`` and ``vxu_t4`` share one outline of 160.92 x 108.0 um and the pin places of release 1.1, which their LEF views give.
``clk`` and ``rst_n`` are on the west edge at the southwest corner, the load pins on the south edge and the store pins on the north edge, spread over the middle third, and the other pins on the west edge in four regions, each a fraction of the die's height: issue 0.08 to 0.38, completion and retry 0.38 to 0.46, scan 0.46 to 0.58 and APB 0.58 to 0.96.
Signal pins on the west edge are on M4, those on the south and north edges on M5, and the supply pins are the M9 straps.

``vxu_c`` is 160.92 x 91.8 um, the block's width at 85% of its height.
Its load pins keep their places, shapes and layer, and its store pins keep theirs on the lower north edge, 91.758 um up where the block has 107.958 um.
The M9 supply straps keep their x places and widths and run the full height.
``clk`` and ``rst_n`` stay 1.020 and 1.980 um above the southwest corner.
Every other west pin stays in its region, on M4 and in the block's order from south to north, at the M4 track nearest its block place times 91.8 / 108.0, at least 0.096 um above the pin below it.
The table gives the lowest and highest place of each group on the west edge, and the pin table that ``make VARIANT=c pin-table`` writes lists every pin in both outlines.

=====================  =====  =====================  =====================
group                  pins   ``vxu`` (um)           ``vxu_c`` (um)
=====================  =====  =====================  =====================
``clk``                1      1.020                  1.020
``rst_n``              1      1.980                  1.980
``issue_opcode``       8      8.652 to 40.332        7.356 to 34.188
``issue_valid``        1      38.124                 31.980
``issue_thread``       1      38.220                 32.076
``issue_src3``         5      38.316 to 38.700       32.172 to 32.556
``issue_src2``         5      38.796 to 39.468       32.652 to 33.324
``issue_src1``         5      39.564 to 40.236       33.420 to 34.092
``issue_restart``      1      40.428                 34.284
``issue_ready``        1      40.524                 34.380
``issue_dst``          5      40.620 to 41.004       34.476 to 34.860
``complete_status``    4      44.076 to 45.996       37.452 to 39.084
``complete_thread``    1      46.476                 39.516
``complete_valid``     1      49.452                 42.012
``retry_valid``        1      49.644                 42.204
``scan_in``            9      49.740 to 61.356       42.300 to 52.140
``scan_en``            1      54.444                 46.284
``scan_mode``          1      54.828                 46.620
``scan_out``           9      61.548 to 62.604       52.332 to 53.196
``apb_paddr``          12     62.700 to 103.596      53.388 to 88.092
``apb_prdata``         32     63.276 to 79.788       53.964 to 67.884
``apb_penable``        1      64.812                 55.500
``apb_psel``           1      64.908                 55.596
``apb_pready``         1      65.100                 55.788
``apb_pwdata``         32     65.196 to 103.404      55.884 to 87.900
``apb_presetn``        1      65.484                 56.172
``apb_pclk``           1      65.964                 56.652
``apb_pslverr``        1      66.732                 57.420
``apb_pwrite``         1      67.884                 58.572
=====================  =====  =====================  =====================
