Lousada-VXU integration notes
=============================

Lousada-VXU is delivered as the hard block ``vxu``, one per core, placed beside the issue unit with the load-store unit across the core.
It contains its nine SRAM macros and its own clock trees, and it is fed from the core's grid through its M9 straps.
The ports, the protocol and the APB registers are specified in "Lousada-VXU interface", and the design behind them in "Lousada-VXU specification".

Hand-off views
--------------

The Makefile builds every view from a clean checkout.
The views are written under build/ and stay there until a release, because the repository keeps no netlists, layouts or parasitics.

============  ==========================================================================
view          content
============  ==========================================================================
GDS           the routed block, standard cells merged in
LEF           abstract with the outline, the pins, the M9 supply pins and the obstructions
Liberty SS    timing model at SS, 0.63 V, 100 C, for setup
Liberty FF    timing model at FF, for hold
netlist       Verilog of the routed block, with the scan flip-flops and chains
SPEF          extracted parasitics of the routed block
SDC           one file per mode, ``func`` and ``shift``
============  ==========================================================================

Every ``func`` port is registered at the edge of the block, so the Liberty arcs run between the port registers and the pins and never through the SRAMs.
The ASAP7 kit has no layout of ``fakeregfile_64x64``, only its LEF and a typical Liberty view.
The GDS therefore holds the macro without a layout of its own, and every figure that rests on the macro is an estimate.

The block routes signals on M2 to M7 (M1 carries only the cells' own pins and the rails) and its power mesh covers M8 and M9, so the core should route nothing across it.

Pins
----

The pin positions and layers are in the LEF abstract.
Budgets are the delays outside the block, counted from the mean clock arrival at the block's registers with minimum delays of 0.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output to carry 10 fF.

===============  ===================  ============================================================  ======================
interface        side                 ports                                                         budget
===============  ===================  ============================================================  ======================
clock and reset  southwest corner     ``clk``, ``rst_n``                                            ``rst_n`` asynchronous
issue            west                 ``issue_*`` inputs, ``issue_ready``                           450 ps in, 400 ps out
completion       west                 ``complete_valid``, ``complete_thread``, ``complete_status``  400 ps
retry            west                 ``retry_valid``                                               400 ps
load             south, middle third  ``load_valid``, ``load_data``, ``load_parity``                500 ps
store            north, middle third  ``store_valid``, ``store_data``, ``store_parity``             500 ps
APB              west                 ``apb_*``                                                     40% of 10 ns
test             west                 ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``         40% of the period
===============  ===================  ============================================================  ======================

Clocks
------

``clk`` must come from the core's clock spine at the southwest corner, where its pin is.
Inside, a trunk carries it to the middle of the registers and the tree builder balances every register and SRAM clock pin below it.
The block's budget is at most 350 ps of insertion delay and at most 80 ps of skew, which matches the neighbouring units.
The measured insertion delay is recorded by the clock-tree run and carried in the Liberty views, and the core should balance its spine to it.

``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``, with no phase relation required.
It enters on the west edge beside the APB pins and has its own small tree.
Every crossing between the two clocks is synchronized inside the block, so the integrator needs no constraint between them beyond declaring them asynchronous.

Resets
------

``rst_n`` resets the ``clk`` domain alone.
It is asynchronous at the pin and synchronized inside by two flip-flops, so it takes effect two or three ``clk`` edges after it changes, and ``clk`` must run throughout.
In reset the block accepts no operation and produces no completion, retry or store, and it discards every operation that had not completed, which the core must reissue.
A retirement is never split from its completion.
The register file keeps its contents, and APB accesses to the ``clk``-side registers are refused with ``apb_pslverr``.
The details are in "Lousada-VXU interface, Resets".

``apb_presetn`` resets the APB domain alone, in the same way on ``apb_pclk``, which must run throughout.
The APB registers return to their reset values, with every checker enabled and injection disarmed, and no APB transfer completes until the reset ends.
The ``clk`` domain keeps executing and picks up the reset values two or three ``clk`` edges later.

Power
-----

The supplies are VDD and VSS, and the supply pins are the block's M9 straps.
The block's IR analysis assumes that the core feeds it from bumps at a 40 um pitch for each rail, each on a 16 um pad, with the current entering every M9 strap under a pad.
If the core's pads or grid differ from that, the block's IR result no longer holds and must be repeated with the core's sources.
The block draws about 100 mW in the workload (plan estimate), about half of it in the SRAM macros.

The IR budget is split between the levels, because their drops add.
The block's limit of 2% of the supply on each rail is its own share, measured from its M9 straps to its cells and macros.
The drop in the core's grid and bumps up to those straps must come out of the core's share, not out of the block's.

Obligations of the neighbouring units
-------------------------------------

The block does not check these rules.
A broken issue rule gives undefined results, while a LOAD whose data cycle lacks ``load_valid`` is only retried.
The full statements are in "Lousada-VXU interface, Issue" and "Lousada-VXU interface, Retry".

* The issue unit issues an operation that reads a register no earlier than 6 cycles after an older permute-pipe operation that writes it, and 7 cycles after an older add-pipe operation.
* The core writes every register (for example with LOAD) before an operation reads it, because the register file is unknown after power-up.
  A reset of the block leaves the register file as it was.
* The block orders nothing in memory.
  The core holds or forwards a LOAD that may alias an older STORE until that STORE has completed, because store data leaves only at retirement.
* After ``retry_valid`` the issue unit withdraws what it presents, rewinds to the oldest operation not completed, and pulses ``issue_restart`` before it reissues.
  The recovery unit's own retry limit ends the loop on a register that is bad in every copy.
* The load-store unit presents ``load_valid`` with the data and parity in the second cycle after the LOAD was issued, and always accepts store data.
  Neither port has back-pressure.

Scan
----

The block has nine scan chains, chains 0 to 7 on ``clk`` and chain 8 on ``apb_pclk``, from ``scan_in[n]`` to ``scan_out[n]``.
``scan_mode`` must be high throughout test, where it bypasses both reset synchronizers, and ``scan_en`` shifts the chains and opens every clock gate.
Shift runs at 100 MHz on both clocks.
The chains are stitched by location, so their lengths and inversions are recorded by the flow with each build and handed off with the netlist.
In functional use ``scan_en`` and ``scan_mode`` must be held low.

Status
------

At this stage the block is not signed off.
The views built now are preliminary, and the README's table gives the current figures against every target.
