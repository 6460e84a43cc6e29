grade-0: the 1.0 GHz layout at 909 ps, the baseline of the 1.1 GHz grade
=========================================================================

The layout of release 1.2 (signoff-10's, rebuilt unchanged in the working checkout) was judged with the 1.1 GHz grade's configuration, whose only difference in the limits is ``clk`` at 0.909 ns in mode func:

.. code-block:: sh

   signoff run signoff/vxu_1g1.toml -D layout=build/final -D synth=build/synth --out build/1g1-base -j 8
   make GRADE=1g1 grade-paths GRADE_PATHS_DEF=build/final/vxu.def \
     GRADE_PATHS_SPEF=build/1g1-base/parasitics/SS.spef GRADE_PATHS_OUT=build/1g1/reports/baseline_paths
   python3 flow/breakdown.py --netlist build/final/vxu.v --def build/final/vxu.def --power-dir build/1g1-base/power \
     --activity build/1g1-base/activity/activity.tcl --out build/1g1/reports/baseline_breakdown.rst

The whole run passed 28 checks, and its only failure was the record check, since runs/signoff.csv held no row for ``vxu_1g1`` yet (SIGNOFF FAIL for that alone).
The goals of the grade (55.0 mW, 5,100 um2) passed.

Nothing fails at 909 ps
-----------------------

=====================================  ==============  =========================
figure                                 1.0 GHz         at 909 ps
                                       (signoff-10)    (this run)
=====================================  ==============  =========================
worst setup slack at SS, func          +102.8 ps       +11.8 ps
hold at FF                             +7.9 ps         +7.9 ps
scan shift setup at SS                 +5,307.3 ps     +5,307.3 ps
power in the workload                  48.220 mW       53.462 mW
of it macros                           36.811 mW       40.366 mW
of it logic                            11.409 mW       13.096 mW
IR drop, worst rail (VSS)              1.22%           1.34%
clock skew (sign-off command)          48.5 ps         48.5 ps
=====================================  ==============  =========================

The block loses exactly the 91 ps of the shorter period: the port budgets are the same in nanoseconds, and the APB crossings and resets are bounded by one ``clk`` period, which the command judged at 909 ps and still passed.
No endpoint fails, so the classes below are of the endpoints within 60 ps (the grade-paths report, the layout tool's timer with two inputs on one net timed apart, as the sign-off command times them; its worst, +11.7 ps, is the command's to 0.1 ps):

==========================================  =========  ==========  ===============  ==========
class                                       endpoints  worst (ps)  cells per path   wire share
                                                                   (least, median,  (mean)
                                                                   most)
==========================================  =========  ==========  ===============  ==========
inside the add pipe                         11         +11.7       11, 14, 23       0.6%
add pipe, from the operand registers        17         +21.8       12, 14, 18       1.4%
clock-gate enables (SRAM write gates)       3          +56.7       14, 14, 15       6.1%
operand registers to retirement             1          +57.7       13               1.9%
port paths (store data)                     3          +55.2       3, 3, 4          6.4%
permute pipe and parity prediction          0          none        -                -
SRAM reads                                  0          none        -                -
working file's read ports                   0          none        -                -
APB crossings                               0          none        -                -
==========================================  =========  ==========  ===============  ==========

The wire share is the part of each path's delay, from the launching clock pin, that lies in its nets.

The add pipe's worst paths are the residue checker's carry-save trees: from the result register ``u_adder.a4_result`` to the check sum ``u_adder.residue.check_sum`` (A4 to CK), and from the operand registers to the operand folds ``u_adder.residue.fold_a`` and ``fold_b`` (operand to A1).
The path named in the grade's request, ``u_adder.a2_propagate`` to ``u_adder.a3_sum``, is not among the 35 endpoints within 60 ps on the sign-off command's extraction.

Power at the new period
-----------------------

53.462 mW, against 48.220 mW x 1000/909 = 53.05 mW: the basis of the grade's power goal (48.22 mW scaled by the frequency) is right to 0.8%.
The macros rose 9.7% (36.811 to 40.366 mW), a little less than the frequency's 10.0%.
The logic draws 13.096 mW, 14.8% more than 11.409 mW. Leakage is the same (1.197 mW), the clock network rose 9.8% (2.219 to 2.437 mW), as the frequency does, but the registers rose 13.0% (4.343 to 4.908 mW) and the combinational cells 18.6% (4.847 to 5.750 mW).
The two runs do not weigh the same cycles: the steady window starts at 504 ns at 0.909 ns (cycle 554) and at 544 ns at 1.0 ns (cycle 544), so its 1,000 cycles hold another stretch of the workload; this was not traced further.
By class (``baseline_breakdown.rst``): SRAM write clocks 23.890 mW, read clocks 14.977 mW, other SRAM pins 1.499 mW, registers 4.908 mW, clock buffers and inverters 2.200 mW, repair buffers 2.637 mW, logic by unit 2.763 mW.
