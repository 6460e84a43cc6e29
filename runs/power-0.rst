power-0: where release 1.1's power and area go
================================================

This is the baseline of the power and area recovery for release 1.2.
It is ``python3 flow/breakdown.py`` on release 1.1's layout and on the power report of its closing run signoff-7 (``make breakdown`` runs it on the current layout).
The script's classes add up to the sign-off figures exactly: 50.372 mW, 36.845 mW in the macros, 34,115 cells and 5,358.9 um2.

Power in the workload
---------------------

The macro's Liberty view charges 1.345 pJ on each edge of each clock, so each port's power is its clock pin's edge rate times that energy.
The write clocks run in 89.8% of the cycles, because every retirement with a destination writes all three copies.
The read clocks of copy A run in 88.1% (every class but LOAD uses operand A), copy B in 53.3% and copy C in 27.4%.

============================  ======  ======  =====
class                         cells   mW      share
============================  ======  ======  =====
SRAM write clocks             9       21.741  43.2%
SRAM read clocks              9       13.622  27.0%
SRAM rest (leakage)           9       1.482   2.9%
registers                     5,771   4.257   8.5%
combinational logic           22,439  4.207   8.4%
repair (rebuffer*, remap*)    2,727   2.073   4.1%
clock buffers                 452     2.061   4.1%
hold cells                    2,108   0.470   0.9%
clock gates                   99      0.240   0.5%
port buffers                  419     0.218   0.4%
============================  ======  ======  =====

The logic by unit: top-level glue 0.885 mW, ``u_adder`` 0.863, ``u_regfile`` (SRAM drivers and gates) 0.613, ``u_wfile`` 0.548, ``u_permute`` 0.461, ``u_retire`` 0.443, ``u_operand`` 0.391 and ``u_apb`` 0.003.
The registers' share is mostly the datapath registers that load in every cycle of the workload: the entries of the working file (0.64 mW), the retirement word (0.37 mW), the operand registers A, B and C (0.83 mW) and the permute and add stages.

The workload's sources are registers 0 to 15 and its destinations registers 16 to 31, so no operand of it is ever found in the working file.
Every read clock edge of the workload therefore serves an operand that the pipe uses, and every write edge a retirement.
The 36.8 mW of the macros is the floor of the block's power in this workload, and the 45.0 mW goal leaves 8.2 mW for everything else, against 13.5 mW in release 1.1.

Cell area
---------

========================  ======  =======  =====
kind                      cells   um2      share
========================  ======  =======  =====
registers                 5,771   2109.2   39.4%
other logic               13,245  1317.1   24.6%
logic with joined inputs  9,194   1306.4   24.4%
repair buffers            3,146   307.2    5.7%
hold cells                2,108   173.4    3.2%
clock buffers             452     85.1     1.6%
clock gates               99      56.1     1.0%
tie cells                 100     4.4      0.1%
========================  ======  =======  =====

By unit: ``u_wfile`` 1,472 um2, ``u_operand`` 924, ``u_permute`` 783, ``u_adder`` 680, cells added in layout 566, ``u_retire`` 445, ``u_apb`` 243, top-level glue 167 and ``u_regfile`` 77.
A quarter of the area sits in gates with two inputs on one net: OA332x1 (3,142), AO32x1 (3,785) and AO332x1 (1,818) lead.

Hold cells
----------

A hold cell is a cell that hold repair inserted (the router names them ``hold<N>``), counted by the same rule in every release.
The script follows each one forward to the pins that its chain protects and back to the nearest registers or ports that launch the path.

======================================  =====
hold cells protecting                   1.1
======================================  =====
scan inputs (SI)                        1,088
SRAM inputs                             187
registers behind different clock gates  308
registers behind one gate               8
paths from input ports                  517
total                                   2,108
======================================  =====

The 517 port cells sit behind ``load_data``, ``load_parity`` and the issue fields, whose input delays count from the registers' mean clock arrival while the tree clocks the load and issue registers up to 25 ps after it.
The logs of the three repairs add up to the same total (1,004 at the clock tree, 531 on global routes and 573 in the ECO stage).
A figure of about 2,350 hold cells belongs to release 1.0 (1,767 in its final netlist and 579 from its ECO stage, signoff-4).

Not covered
-----------

The macro's Liberty also gives its bus pins 0.013 pJ an edge, which would add 3.10 mW over the nine macros, and the power report holds none of it.
The breakdown takes the report as the sign-off command gives it, so this is left as it is.
