gate-1: clock gating throughout, an RTL change after the freeze
===============================================================

Reason
------

The specification asks for clock gating throughout, and the review of the closure work found that synth-3 has no clock gate in ``vxu_permute`` (489 flip-flops), ``vxu_adder`` (667) or ``vxu_residue`` (94), and that cts-1 counted 2,172 of the 5,731 ``clk`` registers as ungated.
That review is the recorded reason for changing the RTL frozen at ced6c32 (commit 4e28f54).
The macros' Liberty view also charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, enabled or not, so each macro drew 5.5 mW in the workload whatever it did.

Change
------

Each pipe stage's registers sit behind a clock gate enabled by the valid bit of the stage before, every other register group with an enable has its gate, and each SRAM port is clocked through a gate enabled by its read or write enable ("Lousada-VXU specification", Clocks, resets and test).
Registers that had loaded in every cycle now hold while their stage is empty, which is safe because every reader qualifies them with the stage's valid bit.
The testbench is the guard for that, since equivalence compares the netlist with the new RTL only.

Synthesis counts (``make synth`` before and after, standard cells without the macros):

===========================  ==========  ============  ===========  ============  ===========
unit                         flip-flops  gates before  gates after  cells before  cells after
===========================  ==========  ============  ===========  ============  ===========
``u_permute``                489         0             4            5,721         5,160
``u_adder`` without residue  667         0             5            3,875         3,150
``u_adder.residue``          94          0             4            1,131         1,053
``u_operand``                723         3             5            6,112         6,110
``u_wfile``                  2,992       16            34           6,861         6,404
``u_retire``                 379         2             6            2,704         2,755
``u_apb``                    423         23            23           1,272         1,348
``u_regfile`` wrappers       0           0             18           423           453
total                        5,771       44            99           30,330        28,570
===========================  ==========  ============  ===========  ============  ===========

Of the 5,713 ``clk`` registers, 3,541 (62.0%) were behind a gate before and 5,548 (97.1%) are after.
The 165 left ungated are valid bits, pointers, entry flags, state machines, event pulses and synchronizers, each group with its reason in ``checks/clock_gating_reasons.txt``, and ``make check-clock-gating`` refuses a group without one.
The enable multiplexers that the gates replace make the netlist 1,760 cells smaller, and with ideal clocks the worst slack of synthesis went from -61.3 to -19.5 ps.

Checks after the change
-----------------------

=====================================  ===================================================================
check                                  result
=====================================  ===================================================================
testbench, RTL                         all twelve runs pass (``signoff run --only design,bench``)
testbench, synthesized netlist         all twelve runs pass in the simulator, four states, no timing
coverage                               99.563% of lines, 99.083% of branches
mutants                                28 of 30 and 15 of 20 caught (bars 26 and 14)
equivalence of the placed netlist      EQUIVALENT (``make equivalence``)
own clock-gating check, synthesis      PASS, 97.1% of 5,713 ``clk`` registers behind a gate
own clock-gating check, signoff-2      FAIL, 2,007 ungated registers in 126 groups without a reason
own clock-gating check, self-test      refused a netlist with ``u_permute.p3_data`` hung on ``clk``
=====================================  ===================================================================

The mutants are drawn from the changed RTL, so the two sets differ from those of signoff-2 (29 of 30 and 16 of 20).
The survivors lie in the working file's ``sources_q``, ``check_error_q`` and ``checked_q`` and in the retirement stage's ``stage_checked`` and ``check2_hit``.
The whole sign-off run signoff-3 repeats the testbench on the RTL and both netlists, coverage and mutants.

Power in the workload
---------------------

===========================  ==========  ==========
figure                       signoff-2   after
===========================  ==========  ==========
block                        65.8 mW     50.4 mW
nine macros                  49.9 mW     36.8 mW
copy A macros, each          5.5 mW      4.9 to 5.0 mW
copy B macros, each          5.5 mW      4.0 mW
copy C macros, each          5.5 mW      3.3 mW
===========================  ==========  ==========

The "after" column is the sign-off command's power check on the first routed layout of the gated RTL (``--only power,ir``, before the outline was restored to its frozen size), and signoff-3 gives the figures of the closing layout.
Every macro stays above the 3 mW that the specification assumes, so no extra macro power is configured.
Copy C serves only the third operand, which few operations use, and copy A the first, which nearly all use.
The write clocks still run in nearly every cycle of the workload, because it retires one operation per cycle.

Not checked
-----------

The testbench macro model detects a read and a write of one address at the same edge by looking at ``wclk`` at the ``rclk`` edge, and with two gated clocks that becomes a race in simulation, so such a collision may go unreported.
The specification rules such a collision out (rule 1 sends the reader to the working file), and no run was made to show that the model still reports one.
