signoff-2: whole sign-off on the reworked grid
==============================================

We rebuilt every stage with ``make layout`` on commit a7e08e0, which takes the grid of variant B in pdn-1, and ran ``signoff run signoff/vxu.toml -j 8 --record`` and then ``make own-checks`` on the final layout.

Verdict
-------

DRC now passes its judged rules, and only the IR drop is open::

  FAIL  drc          3 of 5 items passed
          fail pending/rule/M7.W.2: nothing fails under the pending row vxu:drc:rule/M7.W.2: remove the row
          fail pending/rule/V6.S.1-2-3: nothing fails under the pending row vxu:drc:rule/V6.S.1-2-3: remove the row
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.9247 % (at most 2), 20.5 mV at u_regfile.u_copy_c.u_sram_par.u_macro (155.66, 53.904)
          fail drop/VSS: 3.0801 % (at most 2), 21.6 mV at u_regfile.u_copy_c.u_sram_par.u_macro (155.66, 53.904)
  SIGNOFF FAIL vxu (not signed off): 26 passed; failed: drc; open: ir

The drc item failed only on the two pending rows that nothing fails under any more, and they were removed after this run, so the same layout reads SIGNOFF OPEN with the IR drop as its one open item.
Every other check passes as in signoff-1, and the own checks pass again.

Figures
-------

===============================  ===================  ===================
figure                           signoff-1            signoff-2
===============================  ===================  ===================
setup slack, func, SS            +106.4 ps            +75.6 ps
setup slack, shift, SS           +5,342.8 ps          +5,353.4 ps
hold slack, FF                   +4.3 ps              +5.3 ps
clk insertion (mean), SS         261.6 ps             272.1 ps
clk skew                         30.3 ps              37.5 ps
port skew                        18.8 ps              17.4 ps
IR drop                          27.9%                3.08%
judged DRC markers               271                  0
power                            65.8 mW              65.8 mW
placed cells                     38,199               37,924
utilization                      46.8%                46.7%
===============================  ===================  ===================

The setup slack fell by 31 ps with the new M6 pitch.
We have not traced it. One possible reason, not checked, is that the M6 straps now sit at 5 um rather than 5.4 um and take a larger share of the M6 tracks.

What is left
------------

The worst drop sits at the parity SRAM of column C, on the east edge, 14 um from the nearest column of bumps, and the cell rails alone read up to 2.35% of VDD.
The next round should widen the M5 and M6 straps where the rows feed the columns, check the SRAM grid's M5 straps over the macros, and look at the stacks near the east edge.
