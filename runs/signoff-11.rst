signoff-11 and signoff-12: the 1.1 GHz grade's first layout and its sign-off
============================================================================

The 1.1 GHz grade was built from commit 740ce25 in the working checkout with ``make GRADE=1g1 layout`` (8 threads): its own synthesis against ``constraints/vxu_1g1_func.sdc`` (``clk`` at 909 ps), the floorplan, pins, macro columns, grid, scan, placement, tree, routing, ECO stage, GDS and views of release 1.2's flow, unchanged, into ``build/1g1``.
signoff-11 is ``make GRADE=1g1 signoff`` on that layout: the whole sign-off of ``signoff/vxu_1g1.toml``, the own checks, the read-port report, the views' check with its self-test, the power and IR checks at the worst ranked bump alignments, the hold-cell count and the breakdown.
signoff-12 is ``signoff run signoff/vxu_1g1.toml --record -j 8`` on the same layout, which wrote the grade's first rows into runs/signoff.csv.

signoff-11 failed on the record check alone, because runs/signoff.csv held no row for ``vxu_1g1``; 28 checks passed.
signoff-12 gave::

  PASS  slack        36 of 36 items passed, 252 s
  PASS  ir           2 of 2 items passed, 913 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vxu_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst ranked alignments were bumps moved by 30 and 20 um (VDD) and by 10 and 30 um (VSS).
In signoff-11 the sign-off command's run was followed by the breakdown, which found no power report, since signoff-12 had been started in the same folder while the bump alignments ran; ``make GRADE=1g1 breakdown`` was run again once signoff-12 had ended.

=====================================  =====================  =====================  ===================
figure                                 1.0 GHz layout at      the grade's layout     limit or goal
                                       909 ps (grade-0)       (signoff-12)
=====================================  =====================  =====================  ===================
setup at SS, func                      +11.8 ps               +54.8 ps               >= 0
worst setup path                       add pipe, A4 to CK     add pipe, A3 to the    
                                       (check sum)            residue prediction
hold at FF                             +7.9 ps                +7.85 ps (+10.1 on     >= 0
                                                              the ECO's extraction)
scan shift setup at SS                 +5,307.3 ps            +5,288.0 ps            >= 0
power in the workload                  53.462 mW              53.523 mW              55.0 mW
cell area                              4,758.4 um2            4,770.3 um2            5,100 um2
hold cells (``make hold-cells``)       335                    387                    1,054
placed standard cells                  36,141                 36,762
SLVT share                             0.60%                  0.74% (own check)      32%
insertion, skew at SS (own check)      285.3, 53.1 ps         283.3, 49.9 ps         350, 80 ps
clock skew, port skew (sign-off)       48.5, 32.8 ps          41.6, 23.7 ps          -, 45.5 ps
IR drop VDD / VSS, judged bumps        0.96 / 1.34%           0.96 / 1.34%           2%
IR drop, worst ranked alignments       not run                1.52% VDD, 1.66% VSS   2%
lowest macro power                     -                      3.609 mW (own check)   3 mW
=====================================  =====================  =====================  ===================

The grade gains 43 ps on the 1.0 GHz layout at the same period for 0.061 mW and 11.9 um2: synthesis maps against 909 ps and the layout's repairs aim at it.
Its worst setup slack, +54.8 ps, means that the grade would meet a period of about 854 ps (1.17 GHz) with the port budgets that it has in nanoseconds.
The own checks passed (scan shift through all nine chains, control outputs known after reset, the clock tree, SLVT, macro power, clock gating with 97.1% of ``clk`` registers behind a gate, the white-box checks), and so did the views' check (18 port groups within 5 ps of the flat block) and its four damaged cases.
The read-port report gives the working file's ports +386.5 ps or more from the entry storage and +123.3 ps or more from their selects, and the SRAM read gates' enables +130.9 ps or more.

The closing runs (signoff-13 and signoff-14) build both grades again from a clean checkout.
They repeat every figure of this record except two, which its first version had wrong and which stand corrected above from signoff-14: 36,762 placed standard cells (36,771 had counted the nine macros too) and +10.1 ps of hold on the ECO stage's extraction (first given as +10.0; the ECO log of signoff-11 itself is no longer at hand).
