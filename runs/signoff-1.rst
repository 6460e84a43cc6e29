signoff-1: the first whole sign-off run
=======================================

We rebuilt every stage from synthesis to GDS and the views with ``make layout`` on commit 03b3380 and ran ``signoff run signoff/vxu.toml -j 8 --record`` on the result, then ``make own-checks`` on the final layout (the same steps as ``make signoff``).
The run took 21 minutes.
Its figures are in ``runs/signoff.csv``.

Verdict
-------

26 checks pass and two fail, so the block is not signed off::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv         6 of 6 items passed
  PASS  rtl           6 of 6 items passed
  PASS  crossings     7 of 7 items passed
  PASS  power         4 of 4 items passed
  FAIL  ir            0 of 2 items passed
          fail drop/VDD: 25.747 % (at most 2), 180 mV at u_regfile.u_copy_c.u_sram_lo.u_macro (155.66, 25.824)
          fail drop/VSS: 27.9 % (at most 2), 195 mV at u_regfile.u_copy_c.u_sram_lo.u_macro (155.66, 25.824)
  FAIL  drc           3 of 5 items passed
          fail rule/M7.W.2: 22 of 'Max. horizontal width of M7 : 640nm' at (73.08, 50.18) ...
          fail rule/V6.S.1-2-3: 249 of 'Min. spacing between V6 : 45nm' at (67.60, 50.68) ...
  SIGNOFF FAIL vxu (not signed off): 26 passed; failed: ir, drc

The other passing checks are lock, placement, grid, size, structure, design, lvs, electrical, parasitics, corners, macros, routing, bench, coverage, constrained, exceptions, sdc, mutants and goals.
Antenna, frozen, rebuilt, levels and faults are not applicable here.

Figures
-------

===============================  ===================================
figure                           value
===============================  ===================================
setup slack, func, SS            +106.4 ps
setup slack, shift, SS           +5,342.8 ps
hold slack, FF                   +4.3 ps
clk insertion (mean), SS         261.6 ps
clk skew                         30.3 ps
port skew                        18.8 ps
clock slew                       28.6 ps
power, workload, TT              65.8 mW (49.9 mW in the macros)
IR drop                          27.9% (195 mV)
router violations                0
DRC markers (judged rules)       271
placed cells                     38,199
core                             158.76 x 105.84 um
line and branch coverage         99.6% and 99.2%
mutants caught                   29 of 30 and 16 of 20
===============================  ===================================

The project's own checks on the final layout all pass::

  scan_shift: PASS, 9 chains, 5771 scan cells, each out after exactly its length with its parity (2337 shift cycles)
  reset_x: PASS, 6 control outputs known in all 1724 samples from the third edge in reset to 299 ns
  clock_tree: PASS, worst insertion 304.9 ps at SS (limit 350), worst skew 34.3 ps at SS (limit 80), 3 corners
  cell_mix: PASS, SLVT 212 of 38199 standard cells (0.55%, limit 32%)
  macro_power: PASS, 9 macros, lowest 5.523 mW (limit 3 mW)

Each SRAM draws 5.5 mW in the workload, above the 3 mW that the specification assumes, so no extra macro power is configured.

What failed and why
-------------------

The IR drop is spread over the whole core.
The cell rails read between 0.52 V and 0.68 V against the 0.70 V supply, lowest at the two outer SRAMs of column C by the east edge and highest in the band of rows near y = 60 um that lies under a row of VDD bumps.
So the grid as a whole is far too resistive for 66 mW, not a single feed, and the strap widths and pitches below the M8 and M9 mesh and the vias down from it need to be designed from this run, as the specification's power plan intended.
We have not yet traced which layer or via carries most of the drop.

Both DRC rules come from the same via stacks of the grid, from the M6 straps up to the M9 mesh.
Their M7 landing pads are 1.576 um wide across M7's vertical direction, where the rule allows 0.64 um, and their V6 arrays are packed closer than the 45 nm that the deck asks.
The sign-off DRC sampled 38 of the die's 187 windows, so the full count is larger.

Both failures stand in ``signoff/pending`` and are the next work on the grid.
Hold at FF is met by only 4.3 ps, under the few picoseconds of margin that the flow aims at, and deserves a look in the same round.

Repeat through make signoff
---------------------------

On commit c38616d, which also counts the clock inverters in the floorplan check and rebuilds the scan, placement and routing stages when the chain trace changes, ``make signoff`` ran the same steps again from the make target.
It gave the same figures, and with the pending list in place the verdict read::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN vxu (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS, 5 checks
