run,date,commit_or_state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-1,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),synthesis,-94.1,-931.2,,,,3992.2,26512,"first synthesis of the full RTL; slack with ideal clocks and fan-out wires, +3 ps by the layout estimate; superseded by RTL edits during the run"
place-1,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),placement,101.2,0.0,8.1,577,,4658.6,30259,"flow as committed; rows outside the macro channels at 32.7%, so the floorplan check fails; overflow from a separate global route"
synth-2,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),synthesis,,,,,,4016.1,26727,RTL edits; +4 ps by the layout estimate
place-2,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),placement,74.1,0.0,5.0,775,,4669.8,30415,flow as committed on synth-2; M6 overflow at macro column A
place-3,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),placement (failed),,,,,,,,partial blockages over the channels kept through legalization: 46.6 um displacement and check_placement refused the taps under them
place-4,2026-12-20,6e2cf48 with uncommitted RTL changes (earlier RTL),placement,97.1,0.0,2.8,49,,4680.4,30484,channel blockages for global placement only; rows outside the channels at 48.2%
synth-3,2026-12-20,6e2cf48 with uncommitted RTL changes (the RTL of e0dec71),synthesis,-32.9,-38.8,,,,3967.2,27032,"WF_DEPTH 12; +1 ps by the layout estimate; 4999 flip-flops, 40 clock gates, 0.9% SLVT"
trial-wf8,2026-12-20,"6e2cf48 with uncommitted RTL changes (the RTL of e0dec71 up to comments and assertions, WF_DEPTH 8)",placement (trial),100.3,0.0,8.1,417,,4041.8,27059,23656 cells from synthesis; core 144.61 x 96.39 um
trial-wf10,2026-12-20,"6e2cf48 with uncommitted RTL changes (the RTL of e0dec71 up to comments and assertions, WF_DEPTH 10)",placement (trial),75.8,0.0,2.7,63,,4338.9,28919,25355 cells from synthesis; core 148.23 x 98.82 um
trial-wf16,2026-12-20,"6e2cf48 with uncommitted RTL changes (the RTL of e0dec71 up to comments and assertions, WF_DEPTH 16)",placement (trial),89.2,0.0,7.3,40,,5300.9,34618,30402 cells from synthesis; core 158.76 x 105.84 um
place-5,2026-12-20,6e2cf48 with uncommitted RTL changes (the RTL of e0dec71),placement,83.2,0.0,11.6,82,,4632.2,30635,flow as committed on synth-3; rows outside the channels at 32.9%; 9998 supply pins of the scan flip-flops unconnected
place-6,2026-12-20,6e2cf48 with uncommitted RTL changes (the RTL of e0dec71),placement,96.7,0.0,2.6,19,,4629.9,30587,"flow of this record; 48.2% rows, 44.6% overall; equivalence and early sign-off pass"
synth-4,2026-12-20,def6098,synthesis,-57.7,-488.3,,,,4530.6,30402,"WF_DEPTH 16 as committed; +1 ps by the layout estimate; 5771 flip-flops, 44 clock gates, 1.9% SLVT; netlist identical to trial-wf16"
place-7,2026-12-20,def6098,placement,128.2,0.0,8.2,44,,5297.1,34412,"flow as committed on synth-4; rows outside the channels at 34.3%, floorplan check fails; 11542 supply pins of the scan flip-flops unconnected"
place-8,2026-12-20,def6098 with uncommitted flow changes,placement,89.2,0.0,7.3,40,,5300.9,34618,"flow of place-6 on synth-4; 47.6% rows, 44.6% overall; equivalence, early sign-off and floorplan checks pass"
place-9,2026-12-20,885a862 with uncommitted flow changes,placement,82.5,0.0,2.8,19,,5294.7,34620,"flow of cts-1: macro stack pitch 28.080 um, M8 and M9 wire values; placed as the start of cts-1"
cts-1,2026-12-20,885a862 with uncommitted flow changes,clock tree and repair,59.2,0.0,5.4,,,5626.6,37663,"trunk of four BUFx16f to the register middle, tree below it; clk skew 35.0 ps slow and 28.5 ps fast, insertion at most 310.0 ps; 2617 hold buffers; placement parasitics, two corners"
route-1,2026-12-20,885a862 with uncommitted flow changes,detailed route,95.7,0.0,4.0,28,0,5683.4,38199,"third attempt of the stage; overflow over the adjusted capacity only; extracted, two corners; clk skew 33.1 ps slow and 26.6 ps fast"
final-1,2026-12-20,885a862 with uncommitted flow changes,GDS and views; layout sign-off,106.4,0.0,4.3,,0,5683.4,38199,"sign-off slack at SS and hold at FF with extracted wires; slack, electrical, clocks, placement, macros, grid and routing pass, antenna not applicable; clk skew 30.3 ps, port skew 18.8 ps"
signoff-1,2026-12-20,03b3380,sign-off,106.4,0.0,4.3,28,271,5683.4,38199,"whole sign-off run: 26 checks pass; IR drop 27.9% and DRC rules M7.W.2 and V6.S.1-2-3 fail; own checks pass"
pdn-1,2026-12-20,03b3380 with flow/pdn.tcl and flow/settings.tcl changed (two scratch variants),grid trial,61.1,0.0,5.5,,0,,,"variant B: narrow via stacks and M6 at half the mesh pitch; M7.W.2 and V6.S.1-2-3 cleared; IR drop 3.08% (from 27.9%)"
signoff-2,2026-12-20,a7e08e0,sign-off,75.6,0.0,5.3,17,0,5663.5,37924,"whole sign-off on the reworked grid: DRC clean, IR drop 3.08% open, all other checks and the own checks pass"
gate-1,2026-12-20,4e28f54,synthesis,-19.5,-40.9,,,,,28570,"clock gating throughout: 97.1% of clk registers gated (62.0% before), 99 clock gates, 1,760 fewer cells; testbench on RTL and netlist, coverage, mutants and equivalence pass; ideal clocks"
trace-1,2026-12-20,a7e08e0 and a scratch variant A (M6 straps at 5.4 um),detailed route,61.1,0.0,5.5,,0,,37924,"pdn-1's variants rebuilt: A +108.0 ps and B +61.1 ps at route; same path, same places, A's repair had upsized 13 of 25 cells"
grid-1,2026-12-20,c6d384a with scratch grids on the signoff-2 layout,grid trial,,,,,,,,"M9 at 1.5 um every 5 um and 0.216 um macro straps chosen from grid trials; VDD 1.47% and VSS 2.08% on the gated layout before the outline was restored"
place-10,2026-12-20,dd88a78,placement,103.8,0.0,7.5,17,,5061.5,31829,"gated RTL on the frozen outline; 90 shared tie cells (720 before); SRAM clock gates beside their pins; scan by clock gate; 43.6% rows"
cts-2,2026-12-20,dd88a78,clock tree and repair,58.9,0.0,5.3,,,5268.0,33219,"trunk of three BUFx16f; SRAM gates lifted to 15 ps ahead; 1,167 hold buffers (2,617 in cts-1)"
route-2,2026-12-20,dd88a78,detailed route,60.8,0.0,5.1,24,0,5318.8,33820,"extracted; clk insertion 232.6 to 282.5 ps at SS, skew 49.8 ps over all sinks; 1,767 hold cells in the final netlist (3,252 in signoff-2); ECO stage found nothing to repair"
signoff-3,2026-12-20,dd88a78 (bump sources regenerated from its layout),sign-off,72.4,0.0,4.7,24,0,5318.8,33820,"SIGNOFF PASS: 28 checks pass; IR drop 1.56% VDD and 1.31% VSS; power 50.3 mW"
signoff-4,2026-12-21,93a7edb (testbench of bd0ab23 arrived during the run),sign-off,72.4,0.0,12.0,24,0,5365.8,34399,"SIGNOFF PASS after the ECO stage with a 10 ps hold margin: 579 hold buffers; IR 1.56% VDD and 1.32% VSS; power 50.4 mW"
signoff-5,2026-12-21,f46f781 (clean checkout),sign-off,72.4,0.0,12.0,24,0,5365.8,34399,"make signoff from a clean checkout: SIGNOFF PASS, 29 checks, record within 2%; own checks PASS (7); layout identical to signoff-4"
release-1,2026-12-21,f46f781 (clean checkout),release,72.4,0.0,12.0,24,0,5365.8,34399,"signoff run --release on the closing layout: SIGNOFF PASS, release true, nothing open or not run"
signoff-6,2026-12-21,a616a68 (clean checkout),sign-off,72.4,0.0,12.0,24,0,5365.8,34399,"closing run, make signoff from a clean checkout: SIGNOFF PASS, 29 checks; mutants 30 of 30 and 15 of 20 after the repair sweep; own checks PASS (7); layout identical to signoff-4"
release-2,2026-12-21,a616a68 (clean checkout),release,72.4,0.0,12.0,24,0,5365.8,34399,"release 1.0: signoff run --release on the closing layout: SIGNOFF PASS, release true, nothing open or not run"
views-2,2026-12-21,aa7cc16 with the views script and make signoff changed (uncommitted),hand-off views,72.4,,12.0,,,,,"timing models written with tied inputs timed one at a time: check-views PASS, 18 groups within 2.1 ps (APB inputs at SS -8.36 to +2.05 ps); views SPEF 11.6 ps worse on the worst setup path at SS than the sign-off SPEF, hold equal"
collision-1,2026-12-21,aa7cc16 with the new SRAM model and testbench (uncommitted),function,,,,,,,,"SRAM model flags a same-edge read whichever process runs first; 12 runs pass on RTL and both netlists; mutants 30/30 15/20 (default draw), 29/30 18/20 (draw 2), 29/30 20/20 (draw 3) with new tests"
grid-2,2026-12-21,e3ef17c,sign-off,101.6,0.0,12.1,11,0,5358.9,34115,"M8 as dense as M9 with M7 straps under M9: whole sign-off passes all but the record (setup moved by +29 ps); IR at the worst of 16 ranked bump alignments 1.52% (VSS) by the sign-off command, against 2.76% on the 1.0 grid"
drc-1,2026-12-21,2f98001 (layout of grid-2 and signoff-7),drc,,,,,0,,,"drc check with 12 further seeds chosen from 78 probed draws: 151 of 187 windows judged over 13 draws, no marker beyond the stock rules; 23 windows never drawn"
signoff-7,2026-12-21,2f98001 (clean checkout),sign-off,101.6,0.0,12.1,11,0,5358.9,34115,"closing run of release 1.1, make signoff from a clean checkout: SIGNOFF PASS, 29 checks, record 19 of 19; own checks PASS (7); check-views PASS and its self-test; IR at the worst ranked alignments at most 1.52%; layout identical to grid-2"
release-3,2026-12-21,2f98001 (clean checkout),release,101.6,0.0,12.1,11,0,5358.9,34115,"release 1.1: signoff run --release on the closing layout: SIGNOFF PASS, release true, nothing open or not run"
power-0,2026-12-21,2f98001 (layout and power report of signoff-7),power and area breakdown,101.6,0.0,12.1,,,5358.9,34115,"release 1.1: 50.372 mW, 36.845 mW in the macros (35.363 mW clock edges), 13.5 mW logic; 9,194 cells with joined inputs (1,306 um2); 2,108 hold cells, 1,088 on scan inputs and 517 behind input ports"
read-gating-1,2026-12-21,c20d673 (release 1.1's flow),sign-off power,93.9,0.0,12.4,37,0,5312.6,33822,"SRAM reads only on a lookup miss: workload 50.389 mW (no hits), dependent run 12.476 to 11.886 mW, its read clocks 2.371 to 1.817 mW; eleven of twelve runs fail the new assertion on the old operand stage"
narrow-1,2026-12-21,3a1f9fe,detailed route and sign-off power,88.0,0.0,11.9,31,0,4862.6,37337,"narrow sizes free: 846 cells with joined inputs after synthesis (9,339 before), 48.632 mW; a trial barring xp33, xp25 and xp2 gave +48.7 ps and 59 edges of overflow"
wf-1,2026-12-21,3a1f9fe with scratch regions,placement,126.8,0.0,,31,,,,"working file in a region, four variants: wire length +19 to +80%, switching +15 to +37%, read ports -47 to -105 ps; none kept"
hold-2,2026-12-21,0c34777,ECO,114.6,0.0,10.1,55,0,4804.4,36311,"hold cells 2,046 to 399: scan order by leaf net, issue and load gates lifted 20 ps, hold repair of ends under the margin only; without the scan order 676, without the lifts 350 (on 9267270)"
power-1,2026-12-21,0c34777 to 9267270 with scratch changes,sign-off power,,,,,,,,"power-weighted synthesis 48.635 to 48.189 mW (kept); recover_power changed no cell; clock tree without BUFx12f 48.236 mW; LVT only 48.346 mW at +107.5 ps; layout steps pricing the workload's power 48.790 mW, +108 um2, overflow 261; none of the last four kept"
signoff-8,2026-12-21,4827c92,sign-off,102.8,0.0,7.9,37,0,4758.4,36141,"whole sign-off on the 1.2 layout: 27 checks pass, goals fail on power (48.22 mW against 45.0), record against 1.1's figures; hold cells 335; own checks PASS (7), check-views PASS and its self-test"
signoff-9,2026-12-21,4827c92 to b4dd22f (layout of signoff-8),sign-off,102.8,0.0,7.9,37,0,4758.4,36141,"signoff run --record: SIGNOFF OPEN, 27 checks pass, only the power goal open; runs/signoff.csv renewed"
signoff-10,2026-12-21,93a1447 (clean clone),sign-off,102.8,0.0,7.9,37,0,4758.4,36141,"closing run of release 1.2, make signoff from a clean clone: SIGNOFF OPEN, 27 checks pass, record 19 of 19, only the power goal open (48.22 mW against 45.0), lock not applicable outside the project folder; own checks PASS (7); check-views PASS and its self-test; IR at the worst ranked alignments at most 1.51%; 335 hold cells; layout identical to signoff-8"
release-4,2026-12-21,93a1447 (clean clone),release,102.8,0.0,7.9,37,0,4758.4,36141,"signoff run --release on the closing layout: SIGNOFF FAIL, the open power goal counts as failed at a release; release 1.2 is not signed off"
grade-0,2026-12-21,c6fad75 layout (signoff-10) with the 1.1 GHz grade's configuration of 40ae6ba,sign-off at 909 ps,11.8,0.0,7.9,37,0,4758.4,36141,"baseline of the 1.1 GHz grade: the 1.0 GHz layout judged at 909 ps; 28 checks pass, only the record (no rows yet) fails; no endpoint fails, the add pipe holds the 28 worst within 60 ps; 53.462 mW against the scaled basis of 53.05 mW"
channels-1,2026-12-21,740ce25 with macro_channel 15.12 and channel_density 0.30 (scratch copy),sign-off slack and power,60.3,0.0,7.7,103,0,4788.2,36484,"SRAM columns 1.08 um closer each and channels filled to 30%: +19.7 ps at placement, +4.6 ps after routing, +5.5 ps at sign-off for +0.138 mW and +26 um2; paths are logic-bound (0.3 to 1.5% wire); not kept"
signoff-11,2026-12-21,740ce25,sign-off,54.8,0.0,7.85,666,0,4770.3,36762,"make GRADE=1g1 signoff on the grade's first layout: 28 checks pass, record fails (no rows yet); own checks PASS (7), check-views PASS and its self-test, IR at the worst ranked alignments at most 1.66%, 387 hold cells"
signoff-12,2026-12-21,740ce25 (layout of signoff-11),sign-off,54.8,0.0,7.85,666,0,4770.3,36762,"signoff run signoff/vxu_1g1.toml --record: SIGNOFF PASS, 28 checks pass, the grade's rows written to runs/signoff.csv; power 53.523 mW, goals pass"
signoff-13,2026-12-21,0513c85 (clean clone),sign-off,102.8,0.0,7.9,37,0,4758.4,36141,"closing run of release 1.3 for the 1.0 GHz grade, make signoff from a clean clone beside the working checkout: SIGNOFF OPEN, 28 checks pass, lock and record 19 of 19 among them, only the power goal open (48.22 mW against 45.0); own checks PASS (7); check-views PASS and its self-test; IR at the worst ranked alignments at most 1.51%; 335 hold cells; setup, hold, shift, power, area, cells, IR and hold cells as signoff-10"
signoff-14,2026-12-21,0513c85 (clean clone),sign-off,54.8,0.0,7.85,666,0,4770.3,36762,"closing run of release 1.3, make GRADE=1g1 signoff from the same clone: SIGNOFF PASS vxu_1g1, 29 checks pass, lock and record among them; own checks PASS (7); check-views PASS and its self-test; IR at the worst ranked alignments at most 1.66%; 387 hold cells; 53.523 mW; setup, hold, shift, power, area, IR, clock and hold-cell figures as signoff-12"
release-5,2026-12-21,0513c85 (clean clone),release,54.8,0.0,7.85,666,0,4770.3,36762,"signoff run signoff/vxu_1g1.toml --release on the closing layout of signoff-14: SIGNOFF PASS with release true; release 1.3 signed off"
drc-2,2026-12-21,0513c85 (clean clone; layout of signoff-14),DRC sample,,,,,0,,,"twelve seeded draws of the drc check on the 1.1 GHz grade's layout beside release-5's default draw: all pass, 138 of 187 windows judged, 49 not reached (mostly over the SRAM columns)"
signoff-15,2026-12-21,edcaf9c (clean clone),sign-off,75.8,0.0,5.2,152,0,4859.4,36962,"closing run of release 1.4, make GRADE=1g1 signoff SIGNOFF_ARGS=--record from a clean clone of 316e7c3 moved to edcaf9c before its own checks (only checks/whitebox.py differs): SIGNOFF PASS vxu_1g1, 27 checks pass (lock N/A: the clone had no shared lock beside it; record N/A: --record wrote 17 figures); 720 spares, 20.2 um worst distance; 262 hold cells; 53.692 mW; own checks FAIL on check-clock-gating alone (unused spare flip-flops with tied clocks, fixed in a22f21b, which passes on this layout); DEF and GDS equal to two other builds of the same inputs"
signoff-16,2026-12-21,edcaf9c (clean clone),sign-off,97.9,0.0,6.6,99,0,4852.5,37389,"closing run of release 1.4 for the 1.0 GHz grade, make signoff SIGNOFF_ARGS=--record on the same clone: SIGNOFF OPEN, 26 checks pass, only the power goal open (48.336 mW against 45.0); own checks FAIL on check-clock-gating alone as signoff-15 (the fixed check passes on this layout); 388 hold cells; own clock check 292.3 ps insertion, 77.3 ps skew at SS"
release-6,2026-12-21,edcaf9c (clean clone),release,75.8,0.0,5.2,152,0,4859.4,36962,"signoff run signoff/vxu_1g1.toml --release on signoff-15's layout: SIGNOFF PASS with release true, 29 checks pass, lock and record (17 of 17 within 2%) among them; release 1.4 signed off"
signoff-17,2026-12-21,a22f21b (clean clone),sign-off,75.2,0.0,4.9,,0,4859.4,36962,"first closing run of release 1.4.1, make GRADE=1g1 signoff SIGNOFF_ARGS=--record from a clean clone of 7f097cb moved to a22f21b before its own checks (only checks/clock_gating.py differs): base rebuilt from edcaf9c with both digests matched, patch-check passed, metal-only stage 282 pins onto 38 spares, 0 router violations; SIGNOFF PASS vxu_1g1, 29 checks pass, frozen among them (0 cells added, 95 nets rerouted); but mutant 94 survived (control 14 of 20, at the bar), and check-views, hold-cells and the breakdown failed on the fill cells that the stage's netlist kept; superseded by signoff-19"
signoff-18,2026-12-21,a22f21b (clean clone),sign-off,97.9,0.0,6.9,,0,4852.5,37389,"first closing run of release 1.4.1 for the 1.0 GHz grade on the same clone: SIGNOFF OPEN, 28 checks pass, only the power goal open (48.388 mW); frozen passes (0 cells added, 220 nets rerouted); check-views, hold-cells and the breakdown failed as in signoff-17; superseded by signoff-20"
signoff-19,2026-12-21,a84f9ba (clean clone),sign-off,75.2,0.0,4.9,,0,4859.4,36962,"closing run of release 1.4.1, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: base rebuilt from edcaf9c with both digests matched, patch-check passed, metal-only stage 282 pins onto 38 spares, 0 router violations; SIGNOFF PASS vxu_1g1, 29 checks pass, lock and frozen among them (0 cells added, removed, resized or moved; 95 nets rerouted; M8, M9, V7, V8, base layers, pins and outline unchanged); control mutants 15 of 20 (94 caught by reset_clk); own checks, views' check, hold cells (262), breakdown and spares pass; 53.038 mW"
signoff-20,2026-12-21,a84f9ba (clean clone),sign-off,97.9,0.0,6.9,,0,4852.5,37389,"closing run of release 1.4.1 for the 1.0 GHz grade, make signoff SIGNOFF_ARGS=--record on the same clone: base digests matched; SIGNOFF OPEN, 28 checks pass, only the power goal open (48.388 mW against 45.0); frozen passes with 220 nets rerouted; own checks, views' check, hold cells (388), breakdown and spares pass"
release-7,2026-12-21,a84f9ba (clean clone),release,75.2,0.0,4.9,,0,4859.4,36962,"signoff run signoff/vxu_1g1.toml --release on signoff-19's layout: SIGNOFF PASS with release true, 30 checks pass, frozen, lock and record (17 of 17 within 2%) among them; release 1.4.1 signed off"
place-t4-1,2026-12-21,a0959a5 (first derivative placement) to 7c0d90b,placement,94.8,0.0,5.9,5,,4737.1,37148,"the derivative vxu_t4 placed with the block's flow and taller columns: rows outside the channels 48.0% (derived 47.9%), the crossbar's rows 52.9% against the block's 49.3%, global-route overflow west of channel A 6 and then 4 gcells against the block's 14; the columns stand"
layout-t4-1,2026-12-21,84b2b93 to ae260b1 (four runs),layout,71.2,0.0,10.1,,0,4850.3,37604,"the derivative to GDS: the first tree 128 ps of skew from two SRAM gates lifted onto one leaf (lift loop now judges every register); routes 855 and 1,798 faults at the 128-word macros' pins, then 3 with an M5 track 0.012 um west of the pins, 0 with the ECO stage's pin-neighbour rerouting"
trial-15,2026-12-21,dd760d8 (clean clone),sign-off,143.7,0.0,6.9,,0,4868.0,37613,"trial of release 1.5: vxu_t4 SIGNOFF FAIL on structure (four [[allow]] names no longer constant) and record (no row yet), everything else passing; vxu_1g1 SIGNOFF PASS; vxu OPEN on power alone; CI passed on a clone of 06ffe26 in 32 min beside three builds"
signoff-21,2026-12-21,82e7ff6 (clean clone),sign-off,143.7,0.0,6.9,,0,4868.0,37613,"closing run of release 1.5 for the derivative, make VARIANT=t4 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS vxu_t4, 28 checks pass; mutants 30/30 and 15/20; own checks, views' check, hold cells (357), breakdown, spares (19.9 um) and IR at three bump alignments (at most 1.45%) pass; 48.305 mW; DEF and GDS digests in runs/base.csv"
signoff-22,2026-12-21,82e7ff6 (clean clone),sign-off,75.2,0.0,4.9,,0,4859.4,36962,"release 1.5's run of the 1.1 GHz grade on its release 1.4.1 layout, rebuilt from edcaf9c and the patch, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen, equiv against the THREADS 2 synthesis of the shared RTL and rtl among them; figures as signoff-19"
signoff-23,2026-12-21,82e7ff6 (clean clone),sign-off,97.9,0.0,6.9,,0,4852.5,37389,"release 1.5's run of the 1.0 GHz grade on its release 1.4.1 layout, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN, 28 checks pass, only the power goal open (48.388 mW against 45.0); frozen, equiv and rtl pass; figures as signoff-20"
release-8,2026-12-21,82e7ff6 (clean clone),release,143.7,0.0,6.9,,0,4868.0,37613,"signoff run signoff/vxu_t4.toml --release on signoff-21's layout: SIGNOFF PASS with release true, 29 checks pass, nothing not run, lock and record (19 of 19) among them; release 1.5 signed off for vxu_t4"
synth-c-1,2026-12-22,9263e28,synthesis,-508.4,-36804.1,,,,5947.2,31970,"vxu_c's synthesis (make VARIANT=c synth); byte for byte the same netlist with the bench's own workload run as with the block's; vxu's and vxu_t4's synthesis from the same RTL equal release 1.5's byte for byte"
place-c-1,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,125.1,0.0,,2359,,,,"332 rows, the block's settings: 1,150 nets cross column A (block 703); 774 gcells at the column ends, 1,584 elsewhere over column A"
place-c-2,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,80.5,0.0,,1871,,,,"332 rows, channels A/B/C at 40/10/10%: 936 crossing nets"
place-c-3,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,133.9,0.0,,20,,,,"332 rows, channels B and C 5%, target density 0.66: 607 crossing nets, 18 gcells in the crossbar's rows"
place-c-4,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,124.8,0.0,,31,,,,"332 rows, channel A 55%, channels B and C 15.12 um: 26 in the crossbar's rows"
place-c-5,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,54.4,0.0,,61,,,,"332 rows, target density 0.60 again: cells to column A's south end; not kept"
place-c-6,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,124.8,0.0,,31,,,,"332 rows, -routability_driven: the same placement as place-c-4"
place-c-7,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,115.9,0.0,,26,,,,"332 rows, routability target 0.9: crossbar 11, column A's west face 13"
place-c-8,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,114.3,0.0,,28,,,,"340 rows as place-c-7: all at column A"
place-c-9,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,127.6,0.0,,55,,,,"332 rows, channels 16.2 um again (column A's face on a gcell boundary): not the cause"
place-c-10,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,147.7,0.0,,18,,,,"352 rows as place-c-9"
place-c-11,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,89.9,0.0,,35,,,,"332 rows, channel A 40%"
place-c-12,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,136.7,0.0,,83,,,,"332 rows, column A mirrored: worse at its south end; taken back"
place-c-13,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,137.3,0.0,,54,,,,"342 rows as place-c-12"
place-c-14,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,141.7,0.0,,47,,,,"342 rows as place-c-3: 32 in the crossbar's rows"
place-c-15,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,102.0,0.0,,28,,,,"352 rows as place-c-3: 25 in the crossbar's rows"
place-c-16,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,167.3,0.0,,18,,,,"332 rows, strips beyond the columns at 10%, channel A 55%, routability target 0.9: one over the block's 17; 332 fails condition (a) after eleven placements"
place-c-17,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,95.8,0.0,,15,,,,"352 rows as place-c-16"
place-c-18,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,,0.0,,,,,,"333 to 351 rows once each as place-c-16: all but 346 (28) within the block's 17 and 14"
place-c-19,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),placement,115.7,0.0,,16,,,,"333 rows as place-c-16, the chosen height: 2 in the crossbar's rows, 4 at column A's south end, 10 elsewhere; condition (a) met"
groute-c-1,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),global route,94.8,0.0,5.4,,,4877.8,37340,"place-c-7 through the tree (+70.7 ps) and global routing with repair to zero"
groute-c-2,2026-12-22,9263e28 with uncommitted flow changes (runs/height-c.rst),global route,35.4,0.0,5.2,,,4882.9,37609,"place-c-19 (333 rows): +67.1 ps after the tree, +35.4 ps on global routes with repair to zero; condition (b) not met"
groute-c-3,2026-12-22,89fb311 in effect (runs/height-c.rst),global route,73.3,0.0,5.3,,,4870.4,37498,"place-c-19 with repair aiming at +50 ps: +128.0 ps after the tree, +73.3 ps on global routes; tree 224.0 to 269.2 ps, 45.2 ps skew at SS; condition (b) met"
layout-c-1,2026-12-22,89fb311 in effect (runs/height-c.rst),route,84.7,0.0,10.1,,0,4870.4,37498,"trial layout of place-c-19 to GDS (make VARIANT=c ROWS=333 final): 0 router violations, 0 antenna faults, hold +2.2 ps routed and +10.1 ps after the ECO stage, 372 hold cells, tree 42.5 ps skew at SS after routing"
ir-c-1,2026-12-22,89fb311 in effect (runs/height-c.rst),power and IR,,,,,,,,"make VARIANT=c ROWS=333 ir-trial on layout-c-1: 48.47 mW (goal 48.6); drop VDD/VSS 1.09/1.35% signed-off alignment, 1.02/1.65% bumps moved (10, 0), 1.58/1.19% moved (30, 20); condition (c) met"
early-c-1,2026-12-22,89fb311 in effect,early sign-off,,,,,,,,"signoff run signoff/vxu_c.toml --early on place-c-19 (make VARIANT=c early): lock, placement, constrained, exceptions and sdc pass, SIGNOFF PARTIAL as every early run"
place-c-20,2026-12-22,f523802 in effect (runs/height-c.rst),placement,127.6,0.0,,8,,,,"332 rows with denser M6 and M7 straps over column C, seed 1, the chosen placement: 3 gcells in the crossbar's rows, 3 at column A's south end, 2 elsewhere; crossbar rows 58.4%, rows outside the channels 52.0%, channel A 36.1%"
place-c-21,2026-12-22,f523802 in effect (runs/height-c.rst),placement,100.1,0.0,,8,,,,"332 rows as place-c-20, seed 2: 0 in the crossbar's rows"
place-c-22,2026-12-22,f523802 in effect (runs/height-c.rst),placement,108.5,0.0,,1,,,,"332 rows as place-c-20, seed 3; condition (a) met on all three seeds"
place-c-23,2026-12-22,f523802 in effect (runs/height-c.rst),placement,133.0,0.0,,25,,,,"333 rows as place-c-20, seed 1: 12 at column A's south end"
place-c-24,2026-12-22,f523802 in effect (runs/height-c.rst),placement,72.9,0.0,,14,,,,"333 rows as place-c-20, seed 2"
place-c-25,2026-12-22,f523802 in effect (runs/height-c.rst),placement,128.1,0.0,,8,,,,"333 rows as place-c-20, seed 3"
groute-c-4,2026-12-22,f523802 in effect (runs/height-c.rst),global route,105.8,0.0,5.2,,,4874.1,37190,"place-c-20 with repair aiming at +50 ps: +57.6 ps after the tree, +105.8 ps on global routes; tree 231.4 to 271.8 ps, 40.3 ps skew at SS; condition (b) met"
layout-c-2,2026-12-22,f523802 in effect (runs/height-c.rst),route,111.9,0.0,10.1,,0,4874.1,37190,"trial layout of place-c-20 to GDS: 0 router violations, 0 antenna faults, hold +2.8 ps routed and +10.1 ps after the ECO stage (227 cells), 431 hold cells, 44.2 ps skew at SS after routing"
ir-c-2,2026-12-22,dae4aaa in effect (runs/height-c.rst),power and IR,,,,,,,,"make VARIANT=c ir-trial on layout-c-2 with the ranking's edge shifts: 48.58 mW (goal 48.6); drop VDD/VSS 1.11/1.35% signed-off alignment, 1.02/1.95% bumps moved (1.02, 0), 0.80/1.89% (1.02, 30), 1.83/1.44% (21.02, 11.9); condition (c) met"
early-c-2,2026-12-22,f523802 in effect,early sign-off,,,,,,,,"signoff run signoff/vxu_c.toml --early on place-c-20 (make VARIANT=c early): lock, placement, constrained, exceptions and sdc pass, SIGNOFF PARTIAL as every early run"
layout-c-3,2026-12-22,6cbb84d's flow files (working checkout),layout,111.9,0.0,10.1,8,0,4874.1,37190,"make VARIANT=c layout at four threads, byte for byte layout-c-2: repair after the tree resized 7,239 cells (5,239 up) with +60.6 ps before it; 431 hold cells (53 at SRAM inputs); SRAM clock pins 250.0 to 260.7 ps among the registers; 48.58 mW"
layout-c-4,2026-12-22,layout-c-3 with an uncommitted patch of flow/cts.tcl (worktree),layout,121.8,0.0,9.8,8,0,4877.1,37189,"trial: each SRAM gate whose lift overshot takes a clock buffer of its own on the branch above, of the size nearest the target; 6 of 18 pins took one (15 ps ahead), 11 stayed; 420 hold cells, 52 at SRAM inputs; 48.60 mW; not kept"
layout-c-5,2026-12-22,layout-c-3 with setup repair of late paths alone (worktree),layout,83.0,0.0,10.1,8,0,4853.4,37598,"setup repair after the tree and on global routes cut to the steps that change a few cells: 3 cells resized after the tree (+60.6 to +65.0 ps), +27.8 ps after hold repair; 476 hold cells (74 at SRAM inputs); 48.46 mW, 0.12 mW below layout-c-3"
layout-c-6,2026-12-22,layout-c-5 with the macros clocked with the registers' mean (worktree),layout,91.1,0.0,10.1,8,0,4855.7,37622,"sram_clock_advance 0 for vxu_c: no SRAM gate lifted, pins 255.6 to 260.1 ps routed; 491 hold cells (90 at SRAM inputs); 48.47 mW"
layout-c-7,2026-12-22,b1c1ea2,layout,84.6,0.0,10.0,10,0,4837.2,37595,"layout-c-6 with M8 straps 0.75 um every 2.5 um for each rail: placement changed (10 gcells, 1 in the crossbar's rows), +33.1 ps after the tree, +89.5 ps routed; 391 hold cells (51 at SRAM inputs); 48.34 mW; the released layout (runs/base.csv)"
ir-c-3,2026-12-22,b1c1ea2 (worktree),power and IR,,,,,,,,"make VARIANT=c ir-fine-trial on layout-c-7: 10 um ranking worst VDD 1.80% (21.02, 31.9); 1 um ranking worst VDD 1.90% (24.02, 31.9), VSS 1.83% (1.02, 15.9); sign-off command there VDD 1.9053%, VSS 1.8279%; all within 2%"
signoff-24,2026-12-22,b48c502 with 6cbb84d's flow files and the finer ranking (working checkout),sign-off,120.8,0.0,6.1,,0,4883.8,37357,"make VARIANT=c signoff JOBS=8 on layout-c-3: SIGNOFF FAIL on the record check alone (no row for vxu_c yet), 28 checks pass, goals among them (48.579 mW); own checks, views' check, hold cells (431), spares pass; 1 um ranking VSS 2.16% at (1.02, 34), sign-off command 2.1509%: fails"
signoff-25,2026-12-22,b1c1ea2 (working checkout),sign-off,111.4,0.0,5.4,,0,4844.8,37595,"make VARIANT=c signoff JOBS=8 on layout-c-7: SIGNOFF FAIL on the record check alone (no row yet), 28 checks pass, goals among them (48.336 mW, 4,844.8 um2, 14,772 um2); own checks (clock tree 274.7 ps, 41.2 ps at SS) and views' check pass; stopped during the IR alignments, which ir-c-3 and the release runs cover"
place-c-26,2026-12-22,b1c1ea2 (working checkout),placement,67.8,0.0,,24,,,,"332 rows with the released layout's M8 straps, seed 2: 24 gcells (4 in the crossbar's rows, 7 at column A's south end, 13 elsewhere), over the plan's bar of 17; not a release layout"
place-c-27,2026-12-22,b1c1ea2 (working checkout),placement,116.1,0.0,,7,,,,"332 rows with the released layout's M8 straps, seed 3: 7 gcells (1 in the crossbar's rows, 2 at column A's south end)"
signoff-26,2026-12-22,f62a693 (clean clone),sign-off,111.4,0.0,5.4,,0,4844.8,37595,"closing run of release 1.6 for vxu_c, make VARIANT=c signoff SIGNOFF_ARGS=--record: SIGNOFF PASS vxu_c, 28 checks pass, record written; 48.336 mW, 14,772 um2; own checks (7), views' check (18 groups, 4 damaged views refused), read ports, hold cells (391), spares (18.8 um), breakdown pass; IR 10 um worst VDD 1.8021% (21.02, 31.9), 1 um worst VDD 1.9053% (24.02, 31.9); digest-check passes (runs/base.csv)"
signoff-27,2026-12-22,f62a693 (clean clone),sign-off,143.7,0.0,6.9,,0,4868.0,37613,"release 1.6's run of vxu_t4 on its rebuilt release 1.5 layout, make VARIANT=t4 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks pass, figures as signoff-21; digest-check and own checks pass; IR 10 um worst VSS 1.9309% (1.02, 30); 1 um worst VSS 2.102% (1.02, 29.1) fails the 2% check, so make exits 1 (listed open)"
signoff-28,2026-12-22,f62a693 (clean clone),sign-off,75.2,0.0,4.9,,0,4859.4,36962,"release 1.6's run of the 1.1 GHz grade on its rebuilt release 1.4.1 layout, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks pass, base-check and frozen (7/7) among them; 53.038 mW; IR 10 um VSS 2.2199% (1.02, 30) and 2.0944% (1.02, 0), 1 um VSS 2.369% (1.02, 34) fail the 2% check, so make exits 1 (listed open)"
signoff-29,2026-12-22,f62a693 (clean clone),sign-off,97.9,0.0,6.9,,0,4852.5,37389,"release 1.6's run of the 1.0 GHz grade on its rebuilt release 1.4.1 layout, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN on the power goal alone (48.388 mW against 45.0); base-check and frozen pass; IR 10 um VSS 2.0307% (1.02, 30), 1 um VSS 2.1673% (1.02, 34) fail the 2% check, so make exits 1 (listed open)"
release-9,2026-12-22,f62a693 (clean clone),release,111.4,0.0,5.4,,0,4844.8,37595,"signoff run signoff/vxu_c.toml --release -j 6 on signoff-26's layout: SIGNOFF PASS with release true, 29 checks pass, nothing not run, lock (3/3) and record (19/19) among them; release 1.6 signed off for vxu_c"
signoff-30,2026-12-22,96bc59c (clean clone; replaced machine),sign-off,111.4,0.0,5.4,,0,4844.8,37595,"repeat of signoff-26, make VARIANT=c signoff JOBS=4 SIGNOFF_ARGS=--record beside signoff-31 to -33: SIGNOFF PASS vxu_c, 28 checks pass, figures, digests (digest-check), own checks, views' check, read ports and IR (10 um 1.8021%, 1 um 1.9053% VDD) as signoff-26; make exit 0"
signoff-31,2026-12-22,96bc59c (clean clone; replaced machine),sign-off,143.7,0.0,6.9,,0,4868.0,37613,"repeat of signoff-27, make VARIANT=t4 signoff JOBS=4 SIGNOFF_ARGS=--record: SIGNOFF PASS, figures and digests as signoff-21; 1 um ranking VSS 2.102% (1.02, 29.1) fails the 2% check, make exits non-zero (listed open)"
signoff-32,2026-12-22,96bc59c (clean clone; replaced machine),sign-off,75.2,0.0,4.9,,0,4859.4,36962,"repeat of signoff-28, make GRADE=1g1 signoff JOBS=4 SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks; base digests matched; IR VSS 2.2199% (1.02, 30), 2.0944% (1.02, 0), 2.369% (1.02, 34) fail the 2% check (listed open)"
signoff-33,2026-12-22,96bc59c (clean clone; replaced machine),sign-off,97.9,0.0,6.9,,0,4852.5,37389,"repeat of signoff-29, make signoff JOBS=4 SIGNOFF_ARGS=--record: SIGNOFF OPEN on the power goal alone (48.388 mW); base digests matched; IR VSS 2.0307% (1.02, 30), 2.1673% (1.02, 34) fail the 2% check (listed open)"
release-10,2026-12-22,96bc59c (clean clone; replaced machine),release,111.4,0.0,5.4,,0,4844.8,37595,"repeat of release-9 on signoff-30's layout, signoff run signoff/vxu_c.toml --release -j 6: SIGNOFF PASS with release true, 29 checks pass, record 19 of 19"
ir-mesh-1,2026-12-22,working checkout before 66a57ba (M8 alone),power and IR,,,,,,,,"vxu_1g1 release 1.4.1 rebuilt (start-check), M8 0.75 um every 2.5 um per rail with V7 and V8 at every crossing, no straps over copy C; make GRADE=1g1 ir-fine-trial: 10 um ranking worst VSS 1.71% (1.02, 0), 1 um ranking worst VSS 1.84% (1.02, 33.1), sign-off command there VSS 1.8363%, VDD 0.839%; signed-off alignment VDD 0.932%, VSS 1.063%; 53.039 mW (runs/mesh-1.rst)"
ir-mesh-2,2026-12-22,66a57ba (working checkout; the same mesh at a8406de),power and IR,,,,,,,,"vxu_1g1 mesh stage, M8 and the straps over copy C (91 M6 and 12 M7 pieces), V7 on 1,271 of 1,271 VDD and 1,344 of 1,344 VSS crossings, router check 0 violations; make GRADE=1g1 mesh-rank: signed-off alignment VDD 0.877%, VSS 1.054%; 10 um worst three VSS 1.4973% (1.02, 28.1), VSS 1.4927% (1.02, 0), VDD 1.3776% (21.02, 20); 1 um worst VSS 1.611% (1.02, 33.1); ir-maps at (1.02, 34) VSS 2.369% on the start, 1.468% on the mesh"
ir-mesh-3,2026-12-22,66a57ba (working checkout),power and IR,,,,,,,,"vxu mesh stage of the first plan (five end-of-line and spacing violations of two M6 pieces at the halo's west edge, found when the stage's own router check was added; the plan was fixed in the next commit and the release layout has none): signed-off alignment VDD 0.754%, VSS 0.964%; 1 um worst VSS 1.4736% (1.02, 33.1); 48.389 mW"
ir-mesh-4,2026-12-22,66a57ba (working checkout; the same mesh at a8406de),power and IR,,,,,,,,"vxu_t4 release 1.5 rebuilt (start-check) and its mesh stage (110 M6 and 12 M7 pieces over copy C, V7 on 1,280 of 1,280 VDD and 1,344 of 1,344 VSS crossings, router check 0 violations); signed-off alignment VDD 0.841%, VSS 0.876%; 1 um worst VSS 1.4804% (1.02, 33.1); ir-maps at (1.02, 29.1) VSS 2.102% on the start, 1.413% on the mesh; 48.306 mW"
signoff-34,2026-12-22,33bce48 (clean clone),sign-off,75.5,0.0,5.1,,0,4859.4,36962,"closing run of release 1.4.2 for the 1.1 GHz grade, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 3 of 3 against the rebuilt release 1.4.1 (start-check); 53.039 mW; IR signed off VDD 0.88%, VSS 1.05%, 10 um worst VSS 1.4973% (1.02, 28.1), 1 um worst VSS 1.611% (1.02, 33.1); layer_diff PASS (7 touched, 1 moved), compare-abstract 436 of 436, check-chains and the scan self-tests refuse their damaged chains; 262 hold cells; make exit 0"
signoff-35,2026-12-22,33bce48 (clean clone),sign-off,98.0,0.0,6.8,,0,4852.5,37389,"closing run of release 1.4.2 for the 1.0 GHz grade, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN on the power goal alone (48.389 mW against 45.0); frozen 3 of 3; IR signed off VDD 0.75%, VSS 0.96%, 10 um worst VSS 1.3691% (1.02, 28.1), 1 um worst VSS 1.4736% (1.02, 33.1); layer_diff PASS (7 touched, 1 moved); clock tree 292.3 ps, 77.3 ps; 388 hold cells; make exit 0"
signoff-36,2026-12-22,33bce48 (clean clone),sign-off,143.7,0.0,7.2,,0,4868.0,37613,"closing run of release 1.5.1 for vxu_t4, make VARIANT=t4 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 3 of 3 against the rebuilt release 1.5; 48.306 mW; IR signed off VDD 0.84%, VSS 0.88%, 10 um worst VSS 1.4453% (1.02, 28.1), 1 um worst VSS 1.4804% (1.02, 33.1); layer_diff PASS (2 touched, 0 moved), compare-abstract 438 of 438; 357 hold cells; make exit 0"
signoff-37,2026-12-22,33bce48 (clean clone),sign-off,111.4,0.0,5.4,,0,4844.8,37595,"vxu_c beside signoff-34 to -36, make VARIANT=c signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks, figures as signoff-26, digest-check against runs/base.csv passes; make exit 0"
release-11,2026-12-22,33bce48 (clean clone),release,75.5,0.0,5.1,,0,4859.4,36962,"signoff run signoff/vxu_1g1.toml --release -j 4 on signoff-34's layout: SIGNOFF PASS with release true, 30 passed, nothing not run; release 1.4.2 signed off for the 1.1 GHz grade"
release-12,2026-12-22,33bce48 (clean clone),release,143.7,0.0,7.2,,0,4868.0,37613,"signoff run signoff/vxu_t4.toml --release -j 4 on signoff-36's layout: SIGNOFF PASS with release true, 30 passed, nothing not run; release 1.5.1 signed off for vxu_t4"
ir-mesh-5,2026-12-22,a8406de and the fixed plan of the next commit (working checkout),power and IR,,,,,,,,"vxu mesh stage with the fixed plan (two M6 pieces 71 nm shorter), router check 0 violations; make mesh-rank: signed-off alignment VDD 0.754%, VSS 0.964%; 10 um worst three VSS 1.3691%, VSS 1.366%, VDD 1.261%; 1 um worst VSS 1.4736% (1.02, 33.1), the figures of ir-mesh-3; ir-maps at (1.02, 34) VSS 2.167% on the start, 1.343% on the mesh"
inject-1,2026-12-23,2ee18c5 to b1af28b (working checkout),metal-only patch,,,,,,,,"target 6 mend on the four starts in six drafts of eco/inject_patch.py, each routed and judged with signoff --only equiv,structure,crossings,frozen (and electrical for the last two): draft 1 took spares of release 1.4.1 (vxu and vxu_1g1 refused) and a wrong stage net in vxu_c; draft 2 a wrong flip_head & head_counts net in vxu_1g1; draft 3 passed with +2.6 ps through the changed nets of vxu_1g1; draft 4 passed the logic checks and failed electrical in vxu_1g1 (0.3207 ns slew); draft 5 moved that to release 1.4.1's reset-or-clear net (0.3224 ns); draft 6 passed all five checks in all four configurations (runs/inject-1.rst)"
signoff-38,2026-12-23,dc57f7f (clean clone),sign-off,72.0,0.0,5.4,,0,4859.4,36962,"closing run of release 1.4.3 for the 1.1 GHz grade, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7 against the rebuilt release 1.4.2 (start-check), equiv against the mended RTL; 53.043 mW; IR signed off VDD 0.88%, VSS 1.05%, 10 um worst VSS 1.4973% (1.02, 28.1), 1 um worst VSS 1.611% (1.02, 33.1); metal_eco 8 spares, 30 pins, 0 violations; layer_diff PASS (24 touched, 1 moved), compare-abstract byte for byte, check-chains and the scan self-tests refuse their damaged chains; 262 hold cells; make exit 0"
signoff-39,2026-12-23,dc57f7f (clean clone),sign-off,98.0,0.0,6.6,,0,4852.5,37389,"closing run of release 1.4.3 for the 1.0 GHz grade, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN on the power goal alone (48.393 mW against 45.0); frozen 7 of 7; IR signed off VDD 0.75%, VSS 0.96%, 10 um worst VSS 1.3691% (1.02, 28.1), 1 um worst VSS 1.4736% (1.02, 33.1); layer_diff PASS (24 touched, 0 moved); clock tree 292.2 ps, 77.3 ps; 388 hold cells; make exit 0"
signoff-40,2026-12-23,dc57f7f (clean clone),sign-off,143.7,0.0,7.2,,0,4868.0,37613,"closing run of release 1.5.2 for vxu_t4, make VARIANT=t4 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7 against the rebuilt release 1.5.1; 48.308 mW; IR signed off VDD 0.84%, VSS 0.88%, 10 um worst VSS 1.4453% (1.02, 28.1), 1 um worst VSS 1.4804% (1.02, 33.1); layer_diff PASS (23 touched, 1 moved), compare-abstract byte for byte; 357 hold cells; make exit 0"
signoff-41,2026-12-23,dc57f7f (clean clone),sign-off,111.4,0.0,5.4,,0,4844.8,37726,"closing run of release 1.6.1 for vxu_c, make VARIANT=c signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7 against the rebuilt release 1.6; 48.339 mW; IR signed off VDD 1.13%, VSS 1.17%, 10 um worst VDD 1.8021% (21.02, 31.9), 1 um worst VDD 1.9053% (24.02, 31.9); layer_diff PASS (22 touched, 1 moved); 391 hold cells; make exit 0"
release-13,2026-12-23,dc57f7f (clean clone),release,72.0,0.0,5.4,,0,4859.4,36962,"signoff run signoff/vxu_1g1.toml --release -j 4 on signoff-38's layout: SIGNOFF PASS with release true, 30 passed, nothing not run; release 1.4.3 signed off for the 1.1 GHz grade"
release-14,2026-12-23,dc57f7f (clean clone),release,143.7,0.0,7.2,,0,4868.0,37613,"signoff run signoff/vxu_t4.toml --release -j 4 on signoff-40's layout: SIGNOFF PASS with release true, 30 passed, nothing not run; release 1.5.2 signed off for vxu_t4"
release-15,2026-12-23,dc57f7f (clean clone),release,111.4,0.0,5.4,,0,4844.8,37726,"signoff run signoff/vxu_c.toml --release -j 4 on signoff-41's layout: SIGNOFF PASS with release true, 30 passed, nothing not run; release 1.6.1 signed off for vxu_c"
signoff-42,2026-12-24,230f13d (clean clone),sign-off,72.0,0.0,5.4,,0,4859.4,36962,"repeat of release 1.4.3's closing run for the 1.1 GHz grade with the two-copy repairs in the testbench, make GRADE=1g1 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7, equiv 6 of 6, gatesim 24 of 24, mutants 30 of 30 and 16 of 20, coverage 100% lines and 99.55% branches; final DEF and GDS digests those of release 1.4.3 in runs/base.csv; 53.043 mW; 1 um worst VSS 1.611% (1.02, 33.1); 262 hold cells; make exit 0"
signoff-43,2026-12-24,230f13d (clean clone),sign-off,98.0,0.0,6.6,,0,4852.5,37389,"repeat of release 1.4.3's closing run for the 1.0 GHz grade with the two-copy repairs in the testbench, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN on the power goal alone (48.393 mW against 45.0); frozen 7 of 7, gatesim 24 of 24; digests those of release 1.4.3; 1 um worst VSS 1.4736% (1.02, 33.1); 388 hold cells; make exit 0"
signoff-44,2026-12-24,230f13d (clean clone),sign-off,143.7,0.0,7.2,,0,4868.0,37613,"repeat of release 1.5.2's closing run for vxu_t4 with the two-copy repairs in the testbench, make VARIANT=t4 signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7, gatesim 24 of 24; digests those of release 1.5.2; 48.308 mW; 1 um worst VSS 1.4804% (1.02, 33.1); 357 hold cells; make exit 0"
signoff-45,2026-12-24,230f13d (clean clone),sign-off,111.4,0.0,5.4,,0,4844.8,37726,"repeat of release 1.6.1's closing run for vxu_c with the two-copy repairs in the testbench, make VARIANT=c signoff SIGNOFF_ARGS=--record: SIGNOFF PASS, 29 checks, frozen 7 of 7, gatesim 24 of 24; digests those of release 1.6.1; 48.339 mW; 1 um worst VDD 1.9053% (24.02, 31.9); 391 hold cells; make exit 0"
release-16,2026-12-24,230f13d (clean clone),release,72.0,0.0,5.4,,0,4859.4,36962,"signoff run signoff/vxu_1g1.toml --release -j 4 on signoff-42's layout: SIGNOFF PASS with release true, 30 passed, nothing not run"
release-17,2026-12-24,230f13d (clean clone),release,143.7,0.0,7.2,,0,4868.0,37613,"signoff run signoff/vxu_t4.toml --release -j 4 on signoff-44's layout: SIGNOFF PASS with release true, 30 passed, nothing not run"
release-18,2026-12-24,230f13d (clean clone),release,111.4,0.0,5.4,,0,4844.8,37726,"signoff run signoff/vxu_c.toml --release -j 4 on signoff-45's layout: SIGNOFF PASS with release true, 30 passed, nothing not run"
