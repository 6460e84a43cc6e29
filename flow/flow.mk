# Layout flow from synthesis to placement, its checks and the early sign-off

SIGNOFF ?= signoff
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_INPUTS := flow/settings.tcl flow/setup.tcl $(SDC_FILES) $(LAYOUT_INPUTS)

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-selftest picture

synth: build/synth/vxu.v
floorplan: build/flow/5_pdn.odb
place: build/place/vxu.def
equivalence: build/place/equivalence/result.txt

# One database (and DEF) per stage, so that a change restarts at its own stage.
define stage
	mkdir -p build/flow build/place
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

build/flow/1_floorplan.odb: build/synth/vxu.v flow/floorplan.tcl $(STAGE_INPUTS)
	$(call stage,flow/floorplan.tcl,build/flow/1_floorplan.log)
	grep '^floorplan:' build/flow/1_floorplan.log

build/flow/2_io.odb: build/flow/1_floorplan.odb flow/io.tcl flow/frozen_pins.tcl $(STAGE_INPUTS)
	$(call stage,flow/io.tcl,build/flow/2_io.log)

build/flow/3_macros.odb: build/flow/2_io.odb flow/macros.tcl $(STAGE_INPUTS)
	$(call stage,flow/macros.tcl,build/flow/3_macros.log)

build/flow/4_taps.odb: build/flow/3_macros.odb flow/taps.tcl $(STAGE_INPUTS)
	$(call stage,flow/taps.tcl,build/flow/4_taps.log)

build/flow/5_pdn.odb: build/flow/4_taps.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call stage,flow/pdn.tcl,build/flow/5_pdn.log)

build/flow/6_scan.odb: build/flow/5_pdn.odb flow/scan.tcl flow/chains.tcl $(STAGE_INPUTS)
	$(call stage,flow/scan.tcl,build/flow/6_scan.log)
	grep '^scan:' build/flow/6_scan.log

build/place/vxu.def build/place/vxu.odb build/place/vxu.v &: build/flow/6_scan.odb flow/place.tcl flow/chains.tcl $(STAGE_INPUTS)
	$(call stage,flow/place.tcl,build/flow/7_place.log)
	cat build/place/summary.txt

# sign-off of constraints and taps on the placed layout
early: build/place/vxu.def
	$(SIGNOFF) run signoff/vxu.toml --early build/place/vxu.def --out build/place/early -j $(THREADS)

check-floorplan: build/place/vxu.def
	openroad -no_splash -exit checks/check_floorplan.tcl

# Each damaged copy of the placed layout must be refused for the reason that its case names.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-selftest: build/place/vxu.def
	@for case in $(FLOORPLAN_CASES); do \
	  group=$$(sed -n 's/^# expect: //p' $$case); \
	  floorplan_damage=$$case openroad -no_splash -exit checks/check_floorplan.tcl > build/flow/selftest.log 2>&1; \
	  if grep -q "^FAIL $$group:" build/flow/selftest.log; then \
	    echo "$$case: refused: $$(grep -m1 "^FAIL $$group:" build/flow/selftest.log)"; \
	  else \
	    echo "$$case: not refused for $$group"; tail -5 build/flow/selftest.log; exit 1; \
	  fi; \
	done

picture: build/place/vxu.def
	QT_QPA_PLATFORM=offscreen picture_def=build/place/vxu.def picture_png=doc/images/placed.png \
	  openroad -no_splash -exit flow/picture.tcl

# clock tree, routing, GDS and hand-off views
ASAP7 := $(FLOW_HOME)/platforms/asap7
MERGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeregfile_64x64.lef
MERGE_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
MERGE_GDS = klayout -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lef_files="$(MERGE_LEFS)" \
  -rd cell_gds="$(MERGE_CELLS)" -rd allow_empty='fake.*' -rd top=vxu

.PHONY: cts route eco final layout picture-routed
cts: build/cts/vxu.def
route: build/route/vxu.def
eco: build/eco/vxu.def
final: build/final/vxu.gds
layout: cts route eco final views signoff/vxu.power.toml

# Clock insertion and skew, one corner a session: $(1) database, $(2) output folder, $(3) extracted or not
define clock_reports
	for corner in slow fast; do \
	  report_db=$(1) report_corner=$$corner report_file=$(2)/clocks_$$corner.tsv report_extracted=$(3) \
	    $(LAYOUT) flow/clock_report.tcl > $(2)/clocks_$$corner.log 2>&1 || { tail -20 $(2)/clocks_$$corner.log; exit 1; }; \
	done
	cat $(2)/clocks_slow.tsv $(2)/clocks_fast.tsv
endef

build/cts/vxu.def build/cts/vxu.odb build/cts/vxu.v &: build/place/vxu.odb flow/cts.tcl flow/chains.tcl flow/scan_order.tcl flow/clock_report.tcl $(STAGE_INPUTS)
	mkdir -p build/cts
	$(call stage,flow/cts.tcl,build/flow/9_cts.log)
	$(call clock_reports,build/cts/vxu.odb,build/cts,0)
	cat build/cts/summary.txt

build/route/vxu.def build/route/vxu.odb &: build/cts/vxu.odb flow/route.tcl flow/chains.tcl flow/clock_report.tcl $(STAGE_INPUTS)
	mkdir -p build/route
	$(call stage,flow/route.tcl,build/flow/10_route.log)
	$(call clock_reports,build/route/vxu.odb,build/route,1)
	cat build/route/summary.txt

build/eco/vxu.def build/eco/vxu.odb &: build/route/vxu.odb flow/eco.tcl flow/chains.tcl $(STAGE_INPUTS)
	mkdir -p build/eco
	$(call stage,flow/eco.tcl,build/flow/12_eco.log)
	cat build/eco/summary.txt

build/final/vxu.gds build/final/vxu.def &: build/eco/vxu.def flow/final.tcl flow/final_gds.py $(STAGE_INPUTS)
	mkdir -p build/final
	$(call stage,flow/final.tcl,build/flow/11_final.log)
	$(MERGE_GDS) -rd def_file=build/final/vxu.def -rd gds_file=build/final/vxu.gds -r flow/final_gds.py > build/final/gds.log 2>&1 || { tail -20 build/final/gds.log; exit 1; }
	tail -3 build/final/gds.log

# supply sources under the bumps, from the final DEF
signoff/vxu.power.toml: build/final/vxu.def flow/bumps.py
	python3 flow/bumps.py build/final/vxu.def $@

picture-routed: build/route/vxu.def
	QT_QPA_PLATFORM=offscreen picture_def=build/route/vxu.def picture_png=doc/images/routed.png \
	  openroad -no_splash -exit flow/picture.tcl
