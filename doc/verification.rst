Lousada-VXU verification
========================

Lousada-VXU is checked at four levels.
A self-checking testbench runs the RTL against a reference model, two small Murphi models check the ordering rules, the sign-off command judges the RTL, the netlists and the layout, and a few checks of our own cover the targets that the sign-off command does not measure.
The ports and registers that all of them refer to are specified in "Lousada-VXU interface".

Testbench
---------

``tb/vxu_tb.sv`` drives the slice as the issue unit, the load-store unit and the APB master would, and compares every completion, store and register read with the reference model in ``tb/vxu_model.sv``.
The model was written from the specification, not from the RTL.
The bench has twelve runs, each selected by plusargs, and every run ends with ``BENCH PASS`` or reports its first error.

=========================  ===========================================================================================
run                        what it exercises
=========================  ===========================================================================================
``random`` (seeds 1, 2)    random programs over both threads, with stalls, spurious restarts and load-data faults
``dependent``              a producer and its consumer at every distance from 6 to 12 cycles on each operand port
``loadstore``              loads and stores back to back, and stores of results at the minimum distance
``decimal``                the packed-decimal adder against worked results, invalid digits and signs included
``workload``               the sustained stream that measures throughput and gives the activity for power
``errors``                 one injected fault at every checker's point, each retried and bit-exact afterwards
``repair``                 a damaged register-file copy, read and repaired through the retry
``restart``                ``issue_restart`` in the same cycle as the retry, in the next and much later
``reset_clk``              a ``clk`` reset in mid-traffic with an injection outstanding, and a reset in test mode
``reset_apb``              an APB reset in mid-traffic with every checker off, and access from the first cycle after it
``apb``                    reset values, unmapped addresses, byte lanes and writable bits of every register
=========================  ===========================================================================================

The ``workload`` run prints the figure ``ops_per_1000_cycles``, which must be 1000.
``make bench`` runs all twelve through the sign-off command, and ``make function`` adds the mutation runs.

Mutants
-------

The mutation check draws 30 mutants over all modules and 20 more in control logic.
On the RTL of this release the bench catches 29 of the 30 and 16 of the 20, against bars of 26 and 14 (``signoff run --only coverage,mutants``).
The errors run sweeps faults of targets 2 to 5 over all 16 working-file entries and the reset runs pulse each reset in test mode, which killed the earlier survivors on an entry's injected flag, on an entry's check port and on both reset bypasses.

Five survivors remain, and we believe that none of them can be seen at the ports under legal stimulus:

* the SRAM write clock inverted: the word is then written half a cycle early, which differs only for a read of the same word at the same edge, and the working file serves every such read;
* an entry's stored checked bit stuck at 0, and the load condition of an entry's stored check errors inverted (two mutants): the retirement stage stages an entry no later than the cycle in which its check arrives and then takes the check from the pipe's check port, so the stored copies are never read (a probe in every run found no staging after the check had arrived);
* the retirement stage's checked flag stuck at 1, for the same reason.

These are listed here rather than answered by a test, because no test can show them. The stored check bits guard a case that the pipe latencies rule out today, and stay in the design because a change of either pipe's length would bring the case back.

Models
------

The issue-to-retire ordering, the flush on a failed check and the recovery handshake were model-checked before the working file was written.
"Lousada-VXU model checking" describes the protocol model and the pipeline model, their properties and the counterexamples that each design decision removes.
``make model`` builds and runs both.

Sign-off checks
---------------

The sign-off command, configured in ``signoff/vxu.toml`` with the locked limits, is the block's sign-off.
Its function group runs the testbench on the RTL, on the synthesized netlist and on the final netlist, and measures coverage and the share of mutants that the bench catches.
The logic group proves the final netlist equal to the synthesized one and to the RTL and checks structure and clock-domain crossings.
The timing group times both modes (functional and scan shift) at the slow and fast corners with extracted parasitics, and the layout and deck groups cover placement, the grid, routing, power, IR drop, DRC and LVS.
``make early`` runs its early checks on the placed layout in CI, and a full run judges the final GDS.

Own checks
----------

Five checks of our own in ``checks/`` cover what the sign-off command does not measure.
The block is hardened flat, so no timing across a hierarchy is needed.
Each prints one verdict line with its main figure, and each was seen to fail on a damaged copy of its input.
``make own-checks`` runs all five and ``make own-checks-selftest`` runs every self-test, which passes only when each damaged input is refused for the expected reason.
The floorplan and scan settings (utilization, aspect ratio, keep-outs, pin sides, chain counts) are held by ``checks/check_floorplan.tcl`` under ``make check-floorplan``.

=====================  ==========================================  ===================================  ==========================================
target                 holds                                       input (make variables)               seen to fail on
=====================  ==========================================  ===================================  ==========================================
``check-scan``         every chain shifts its pattern out after    ``SCAN_NETLIST``, ``SCAN_CHAINS``    chain trace with one chain a cell longer,
                       exactly its recorded length, with its       (placed netlist and chain trace)     and one with an inversion added to every
                       recorded inversion parity                                                        chain
``check-reset-x``      no control output is unknown once the       ``RESET_X_NETLIST`` (placed          netlist with the ``retry_valid`` or the
                       reset has acted, from an unknown start      netlist)                             ``apb_pready`` register cut off its reset
``check-clock-tree``   insertion delay at most 350 ps and skew at  ``CLOCK_TREE_DEF``,                  the placed layout, which has no tree
                       most 80 ps at every clock pin of ``clk``,   ``CLOCK_TREE_SPEF``                  (``check-clock-tree-placed``)
                       at SS, TT and FF
``check-cell-mix``     SLVT at most 32% of the standard cells      ``CELL_MIX_INPUT`` (DEF or netlist)  netlist with every cell renamed to SLVT
``check-macro-power``  every SRAM macro draws at least 3 mW in     ``MACRO_POWER_REPORT``               power table with one macro cut to 2.1 mW
                       the workload
=====================  ==========================================  ===================================  ==========================================

The damaged inputs are made at run time from the current build by the scripts ``tests/cases/owncheck_*``, so they follow the layout as it changes.
A change to one chain alone could happen to correct a record that was already wrong, so the inversion case changes every chain.
The gate-level checks run in the simulator on the netlist with behavioural cell models, which ``checks/cell_models.py`` writes into the build folder from the Liberty functions of the kit.
The SRAM and the ``ICGx1`` clock gate take the project's own models in ``tb/models/``, and the larger clock gates that the tree builder may choose are written from the pin roles that their Liberty gives.

Scan shift
~~~~~~~~~~

The flow records each chain's clock, ports, length and inversions in ``scan_chains.txt`` beside the netlist.
``checks/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` high, runs both clocks at 100 MHz and shifts three patterns into every chain at once: alternating bits, a walking one among zeros and a walking zero among ones.
The walking bit of chain n enters n cycles after that of chain 0, so two chains of equal length that were crossed would be caught.
Every bit that leaves a chain is compared with the bit that entered its recorded length earlier, inverted when the recorded inversions are odd.
The walking bits are also timed without the record, as the first one-cycle pulse after a steady run at the output.
Before the simulation, ``checks/scan_shift.py`` checks that the trace lists each scan flip-flop of the netlist exactly once.

A tester relies on the recorded parity, so a chain that shifts at its length with every bit inverted fails as well.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/reset_x_tb.sv`` starts the netlist with every register and SRAM word unknown, runs ``clk`` at 1 GHz and ``apb_pclk`` at 100 MHz, holds both resets low for eight APB cycles and then releases them, and runs twenty idle APB cycles.
The inputs are idle (valids, ``apb_psel`` and the test inputs low, data zero).
From the falling edge after the third rising edge of each clock, which is the edge at which the synchronized reset clears the registers, ``issue_ready``, ``complete_valid``, ``retry_valid``, ``store_valid``, ``apb_pready`` and ``apb_pslverr`` must be 0 or 1 at every falling edge of ``clk``.
``complete_thread``, ``complete_status`` and the data outputs are not judged, because they carry meaning only with their valid.
The check also fails when no control output was unknown before reset, since that would mean the start was not unknown.
Judging from one edge earlier fails on ``complete_valid``, which shows that the window starts exactly where the reset has acted.

Clock tree
~~~~~~~~~~

``checks/clock_tree.tcl`` reads the layout with the functional constraints in OpenROAD, once for each corner, with the clocks propagated.
The sinks are the clock pins of every register outside the ``apb_pclk`` domain, gated or not, and the ``rclk`` and ``wclk`` pins of the nine SRAMs.
The insertion delay is the latest rising arrival of ``clk`` over the sinks, and the skew is the latest less the earliest, both from the late analysis with the constraints' 5% derate.
A sink that ``clk`` does not reach fails the check, and so does a SPEF node that matches nothing in the layout, because its net is then only partly annotated.
Parasitics come from the SPEF of each corner (the sign-off run writes them under ``build/signoff/vxu/parasitics/``).
Without a SPEF they are estimated from placement, with clock wires on the clock wire layer of the layout settings, so that figure is only a guide until the block is routed.

Cell mix
~~~~~~~~

``checks/cell_mix.py`` counts the standard cells of a DEF or netlist by threshold voltage.
Tap, fill and decap cells and the SRAM macros are left out, and their counts are printed.

Macro power
~~~~~~~~~~~

The IR-drop budget assumes 3 mW for each SRAM macro.
``checks/macro_power.py`` reads the power table of a full sign-off run (``power/instances.tsv``), prints each macro's power and fails when a macro draws less than 3 mW, or when a macro of the layout is missing from the table.
Until a full run exists, the self-test uses the hand-made table ``tests/cases/owncheck_power_handmade.tsv``, whose figures are test input and not results.
