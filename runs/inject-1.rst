inject-1: target 6 mend in the metal layers of all four configurations
=======================================================================

Cause
-----

With target 6 armed, the head point flipped the word of every entry that writes a register or a store as it was staged into the retirement register, and marked the entry as injected, whatever its other checks said.
Checker 6 judges only an entry that passed every other check, so when the staged entry then failed another check (a LOAD whose data cycle had ``load_valid`` low, or a parity prediction that arrived at CK after staging), its flush reported the fault resolved.
DONE set after that one retry and ERRORS_6 stayed 0, in all four configurations.
The new bench test ``inject_head`` shows it on the RTL before the mend (536f1de's message quotes its failing lines).

Fix
---

The RTL (cb20782) keeps a took flag beside the injected flag, loaded from ``flip_head & head_counts`` when an entry is staged.
When the head that took the flip fails another check (``took & entry_failed``), the resolved flag's next state is cleared and the discarded flag's set, so the ``clk`` side arms the fault again and the next operation that writes a register or a store takes it.

In the layouts the change is a patch of spares on each configuration's last release (``eco/inject_NAME.patch`` from ``eco/inject_patch.py``): a spare SDFHx1 on the injected flag's gated clock, an AOI22 for its next state, a NOR2 for ``unseen`` and an inverter after it, an OR2 for ``~(injected & ~unseen)``, and two AND2 in front of the resolved and discarded flags, plus in ``vxu_1g1`` an inverter for ``flip_head & head_counts``, whose inverse its netlist lacks.
The flag joins a ``clk`` chain between two flip-flops of its own gated clock, and REVISION's metal field advances.

Drafts of the patch
-------------------

Each draft was routed on all four starts and judged with ``signoff run signoff/NAME.toml --only equiv,structure,crossings,frozen`` before any whole run.

=====  ====================================================  ==============================================================
draft  what it did                                           result
=====  ====================================================  ==============================================================
1      took the nearest spares of each kind by name, found   ``vxu``: structure (5 undriven pins of CLEAR's logic) and equiv
       stage and ``flip_head & head_counts`` on 4,096        (144 registers, the counters) fail; ``vxu_1g1``: structure and
       uniform random states, and read the retirement        crossings fail, since release 1.4.1's CLEAR logic used those
       parity error                                          spares; ``vxu_t4`` passes; ``vxu_c``: equiv fails, the took
                                                             flag has no partner
2      free spares only (driving nothing, reading only       ``vxu_c`` passes; ``vxu_1g1``: equiv fails, the took flag has
       ties), the match fewest cells from the register       no partner, and the changed paths keep +5.1 ps; its net for
                                                             ``flip_head & head_counts`` was ``flip_head``'s inverse
3      random states in five density bands, 8,192 vectors    all four pass; ``vxu_1g1`` keeps +2.6 ps through the changed
                                                             nets, on the path from ``word_q`` through the parity error
4      reads ``entry_failed`` (found in the cone of the      all four pass the logic checks, ``vxu_1g1`` +65.5 ps through the
       parity error counter's next state) instead of the     changed nets; in the first closing run of ``vxu_1g1`` the
       parity error, ``flush`` through one AND2              electrical check failed: the NOR5xp2 that drives
                                                             ``~entry_failed`` took its net to 0.3207 ns of slew at SS
                                                             (at most 0.32) with the NOR2 and OR2 of ``unseen`` on it
5      the two new loads through a spare BUFx2 beside a      ``vxu_1g1``'s net passes, but 1.4.1's ``eco_reset_clear_n_gate``,
       driver of the smallest drives                         a NOR2xp33 driving 48.9 um to a BUFx4, rose from 0.3095 ns at
                                                             the start to 0.3224 ns beside the buffer's new wire
6      one new load on ``~entry_failed`` (the NOR2 of        all four pass equiv, structure, crossings, frozen and
       ``unseen``), and ``~unseen`` from a spare inverter    electrical; ``vxu_1g1``'s worst slew at SS is that BUFx4 input
       after it                                              at 0.3142 ns, +81.4 ps through the changed nets
=====  ====================================================  ==============================================================

With uniform states the OR over 16 entries in ``head_counts`` is nearly always true, so ``flip_head`` alone matched ``flip_head & head_counts`` on every vector.
In ``vxu_c`` a net two cells further from the injected flag matched stage on every uniform vector and was not the hold multiplexer's select.
Both were left without a partner by the equiv check, which pairs registers by their next states.

Metal-only stage of the closing runs
------------------------------------

From the closing runs on one clean clone of dc57f7f (``make ... signoff``, runs/release.rst), the metal-only stage on the flow's own extraction:

==========================================  ============  ============  ============  ============
figure                                      ``vxu_1g1``   ``vxu``       ``vxu_t4``    ``vxu_c``
==========================================  ============  ============  ============  ============
start (runs/base.csv)                       1.4.2         1.4.2         1.5.1         1.6
spares used, pins moved, nets made          8, 30, 8      7, 28, 7      7, 29, 7      7, 28, 7
nets touched; moved by the router           24; 1         24; 0         23; 1         22; 1
router and antenna violations               0, 0          0, 0          0, 0          0, 0
setup, whole block (start's)                +47.6 ps      +78.5 ps      +135.7 ps     +90.8 ps
                                            (+50.8)       (+78.4)       (+135.7)      (+84.6)
setup through the changed nets              +81.4 ps      +152.1 ps     +186.1 ps     +168.5 ps
hold, whole block / through changed nets    +10.0 / 17.0  +9.7 / 12.7   +10.1 / 16.0  +10.0 / 15.0
hold into changed scan inputs at FF         +27.6 ps      +26.9 ps      +21.1 ps      +19.4 ps
took flag's chain, length before and after  4: 715, 716   5: 715, 716   4: 717, 718   4: 715, 716
layer comparison                            pass          pass          pass          pass
==========================================  ============  ============  ============  ============

The layers that changed are V1 to V6 and M2 to M7 in all four, and no supply shape moved.
The working checkout built the same four final DEFs before the clone did.
The sign-off command's figures are in runs/release.rst: ``vxu_1g1``'s setup slack fell from +75.5 to +72.0 ps on release 1.4.1's reset-or-clear path, beside the patch's new wires, and the other three moved by less than 0.2 ps.
The sign-off command's gate-level runs (gatesim) played ``errors``, and with it ``inject_head``, on the synthesized and the final netlist of each configuration from three random starts and from all ones, and all passed.
