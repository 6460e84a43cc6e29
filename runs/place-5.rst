place-5: first placement with the flow as committed
====================================================

This is the flow of commit 6e2cf48 (floorplan to placement, ``flow/`` and ``constraints/`` as committed) on the synth-3 netlist (the RTL of e0dec71).
place-1 and place-2 ran the same flow on the two earlier RTL states of the day and showed the same two faults, so we keep one record for the three.

The floorplan was sized from the measured cell area at 1.5:1, with the nine SRAM macros in three columns at the east edge and 16.2 um channels west of each column.
Timing is at the slow corner in the functional mode, with ideal clocks, 5% OCV and 30 ps of setup uncertainty, on placement parasitics.
Scan flip-flops, stitched chains and the 40 clock gates are in the netlist.

Results
-------

===============================  =============  =============  =============
figure                           place-1        place-2        place-5
===============================  =============  =============  =============
RTL                              earlier        earlier        e0dec71
setup WNS (ps)                   +101.2         +74.1          +83.2
TNS (ps)                         0              0              0
hold, ideal clocks (ps)          +8.1           +5.0           +11.6
placed cells                     30,259         30,415         30,635
cell area (um2)                  4,659          4,670          4,632
core (um)                        154.7 x 103.1  155.1 x 103.4  154.7 x 103.1
overall utilization              42.9%          not measured   42.7%
rows outside the macro channels  32.7%          not measured   32.9%
cell area in the channels (um2)  1,544          not measured   1,497
global route overflow (tracks)   577            775            82
===============================  =============  =============  =============

Timing meets the target of -50 ps with room to spare, and SLVT is 0.2% of the cells.
The overflow was taken from a global route of the placed database in a separate run, with the same layer adjustment of 0.25 that place-6 uses.

Two faults decide the next run.

The floorplan check refuses the placement::

  pass outline: overall utilization 42.7% (cells, taps and macros over the core)
  FAIL outline: utilization of the rows outside the macro channels 32.9% (target 48% after the tree)

The floorplan gives the channels west of the columns 6% of the cells, for the SRAM drivers, read buffers and hold buffers, and sizes the rest of the core for 48%.
The placer instead spread the operand select, crossbar, working-file and retirement logic into the channels.
They hold 1,497 um2, a third of the cell area, so the rows outside them come to 33%.
In the picture of place-1 the logic forms a dense block in the west half at the placer's target density of 0.6, with empty rows along the west edge and in the corners, while the channel west of column A is full.

The congestion sits at macro column A.
Over the columns only M6 runs east and west, and the router estimate puts 78 of the 82 overflowing tracks on M6::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              376184        121029           32.17%             1 /  0 /  2
  M6              258522         88867           34.38%             1 /  0 / 78
  Total          2182180        551337           25.27%             3 /  1 / 82

On the earlier RTL (place-1, 577 tracks) the overflowing edges lay at x = 90 to 110 um, over column A and the channel west of it, over the full height of the column.
The nets that must cross column A are joined there by the wiring of the logic that the placer put in the channel.

A third fault was found only later, by the supply check of place-6.
The 4,999 scan flip-flops that replace the plain ones after the floorplan never had their VDD and VSS pins joined to the supply nets, and 9,998 pins were left open in the placed DEF.
The grid check cannot see this, because it follows the supply shapes and not the cells' pins.
In a damaged copy of the place-6 flow with one open VDD pin it still reported every shape connected.

Worst paths
-----------

All of the ten worst endpoints are in the add pipe.
Depth counts the cells between the launching register and the capturing one, with the buffers and inverters among them in brackets.

=======  ==========  ====================================  ==========================================
slack    depth       start                                 end
(ps)
=======  ==========  ====================================  ==========================================
83.2     20 (3)      ``u_operand.operand_a_q[106]``        ``u_adder.residue.fold_a[2]``
87.6     16 (1)      ``u_operand.operand_b_q[83]``         ``u_adder.residue.fold_b[4]``
89.8     18 (1)      ``u_operand.operand_b_q[58]``         ``u_adder.residue.fold_b[2]``
90.7     14 (1)      ``u_adder.a4_result[119]``            ``u_adder.residue.check_sum[3]``
91.1     15 (1)      ``u_operand.operand_b_q[83]``         ``u_adder.residue.fold_b[14]``
91.2     17 (1)      ``u_operand.operand_b_q[83]``         ``u_adder.residue.fold_b[3]``
92.1     26 (5)      ``u_adder.a3_element_start[12]``      ``u_adder.residue.result_predicted15[0]``
93.2     18 (3)      ``u_operand.adder_kind_q[1]``         ``u_adder.residue.fold_a[3]``
93.6     19 (3)      ``u_operand.operand_a_q[106]``        ``u_adder.residue.fold_a[12]``
94.7     26 (5)      ``u_adder.a3_element_start[12]``      ``u_adder.residue.result_predicted15[1]``
=======  ==========  ====================================  ==========================================

Not checked
-----------

Hold was not repaired, and clocks were ideal.
Nothing was routed, so the overflow is an estimate of the global router alone.
