power-1: the attempts at the power goal of 45.0 mW
====================================================

Release 1.1 drew 50.372 mW in the workload (power-0), and the goal of release 1.2 is 45.0 mW.
The nine macros drew 36.845 mW of it, 35.363 mW in clock edges: a write of all three copies for 90% of the workload's operations, and reads of copies A, B and C for 88%, 53% and 27% of them.
The workload is part of the locked testbench, and every one of those edges carries a word that the design needs, so the goal leaves 8.2 mW for the logic, which drew 13.5 mW.
Every figure below is the sign-off command's power check in the workload (``--only power``, or a whole run), each on a full layout.

==============================================  ==========  =====================================  ============
attempt                                         power (mW)  against the layout before it           kept
==============================================  ==========  =====================================  ============
release 1.1 (signoff-7)                         50.372
SRAM reads only on a lookup miss (c20d673)      50.389      +0.017; the workload never hits        yes
narrow cell sizes free (3a1f9fe)                48.632      -1.757                                 yes
hold repair of the ends under its margin only,  48.635      +0.003                                 yes
scan order by leaf net, port registers ahead
power-weighted synthesis (d446e6f, in a         48.189      -0.446                                 yes
scratch copy of 0c34777)
pins kept at release 1.1's places (4827c92,     48.220
signoff-8)
working file in a region (wf-1)                 not run     +0.9 to +2.3 mW by an estimate at      no
                                                            placement
repair_timing -recover_power after setup        48.220      no cell changed                        no
repair on global routes
setup repair that spends slack on area and      not run     SLVT 0.7% to 5.4%, area +6 um2         no
power (-spend_slack, 70 ps kept)
clock tree without BUFx12f                      48.236      +0.016                                 no
LVT cells only                                  48.346      +0.126; setup +107.5 ps after routing  no
placement and repair pricing the workload       48.790      +0.570; area +108 um2, overflow 261    no
run's power (set_power_test)
==============================================  ==========  =====================================  ============

The last four trials started from the layout of signoff-8's commit, each with its one change, and the recovery trial from that of 0c34777.

What the trials showed
----------------------

* The narrow sizes gave most of the saving, through smaller cells and smaller input loads (narrow-1).
* Weighing power in synthesis, with the workload run's port activity, chose cells by what moves and saved 0.45 mW.
* The hold cells of release 1.1 drew only 0.47 mW, and with the narrow sizes their HB1xp67 cells drew 0.17 mW, so taking 1,700 of them out saved area but hardly any power.
* The clock network draws 2.2 mW in buffers and gates. A tree of smaller buffers needed 654 of them in place of 389 and drew the same, because the clock's power is the charge of its wires and clock pins, not the size of its drivers.
* An LVT-only build met timing with more slack, so no path needs SLVT, but it drew slightly more, and SLVT stays where repair chose it (0.6% of the cells).
* The power recovery of the repair changed no cell with 80 ps of setup kept, and spending slack at the tree stage swapped cells to SLVT.
* With the layout steps pricing the workload run's power (its first 2,048 cycles, glitches included), placement and repair added 1,600 cells and crowded the routes, and the power rose.

Where signoff-8's 48.22 mW goes
--------------------------------

==================================  ======
class                               mW
==================================  ======
SRAM write clocks                   21.741
SRAM read clocks                    13.622
SRAM leakage and pins               1.448
registers                           4.343
repair buffers and remapped cells   2.305
clock buffers and gates             2.219
combinational logic                 2.348
port and hold cells                 0.195
==================================  ======

About 1.2 mW of the repair buffers drive the operand and result buses from the inverters behind the registers' inverted outputs to both pipes and retirement, and the registers draw most in the datapath stages that load in every cycle of the workload.
None of these could come down by 3.2 mW without a change of the architecture, so the goal stays pending with its figure in signoff/pending.
