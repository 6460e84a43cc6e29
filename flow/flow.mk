# Layout flow from synthesis to placement, its checks and the early sign-off

SIGNOFF ?= signoff
SDC_FILES := $(wildcard constraints/*.sdc)
# pictures of the 1.0 GHz grade keep their names; those of another grade or variant begin with its configuration's name
PICTURE_PREFIX := $(if $(SUFFIX),$(NAME)_,)
STAGE_INPUTS := flow/settings.tcl flow/setup.tcl $(SDC_FILES) $(LAYOUT_INPUTS)

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-selftest picture

synth: $(B)/synth/vxu.v
floorplan: $(B)/flow/5_pdn.odb
place: $(B)/place/vxu.def
equivalence: $(B)/place/equivalence/result.txt

# One database (and DEF) per stage, so that a change restarts at its own stage.
define stage
	mkdir -p $(B)/flow $(B)/place
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

$(B)/flow/1_floorplan.odb: $(B)/synth/vxu.v flow/floorplan.tcl $(STAGE_INPUTS)
	$(call stage,flow/floorplan.tcl,$(B)/flow/1_floorplan.log)
	grep '^floorplan:' $(B)/flow/1_floorplan.log

$(B)/flow/2_io.odb: $(B)/flow/1_floorplan.odb flow/io.tcl flow/frozen_pins.tcl $(STAGE_INPUTS)
	$(call stage,flow/io.tcl,$(B)/flow/2_io.log)

$(B)/flow/3_macros.odb: $(B)/flow/2_io.odb flow/macros.tcl $(STAGE_INPUTS)
	$(call stage,flow/macros.tcl,$(B)/flow/3_macros.log)

$(B)/flow/4_taps.odb: $(B)/flow/3_macros.odb flow/taps.tcl $(STAGE_INPUTS)
	$(call stage,flow/taps.tcl,$(B)/flow/4_taps.log)

$(B)/flow/5_pdn.odb: $(B)/flow/4_taps.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call stage,flow/pdn.tcl,$(B)/flow/5_pdn.log)

$(B)/flow/6_scan.odb: $(B)/flow/5_pdn.odb flow/scan.tcl flow/chains.tcl $(STAGE_INPUTS)
	$(call stage,flow/scan.tcl,$(B)/flow/6_scan.log)
	grep '^scan:' $(B)/flow/6_scan.log

# overflowing gcells of a congestion report by region: $(1) report, $(2) DEF with the macros
congestion_regions = python3 flow/congestion_regions.py $(1) $(2) $(FLOW_HOME)/platforms/asap7/lef/$(MACRO).lef

$(B)/place/vxu.def $(B)/place/vxu.odb $(B)/place/vxu.v &: $(B)/flow/6_scan.odb flow/place.tcl flow/spares.tcl flow/chains.tcl flow/congestion_regions.py $(STAGE_INPUTS)
	$(call stage,flow/place.tcl,$(B)/flow/7_place.log)
	$(call congestion_regions,$(B)/place/congestion.rpt,$(B)/place/vxu.def) > $(B)/place/congestion_regions.txt
	cat $(B)/place/summary.txt $(B)/place/congestion_regions.txt

# sign-off of constraints and taps on the placed layout
early: $(B)/place/vxu.def
	$(SIGNOFF) run $(CONFIG) --early $(B)/place/vxu.def --out $(B)/place/early -j $(THREADS)

check-floorplan: $(B)/place/vxu.def
	openroad -no_splash -exit checks/check_floorplan.tcl

# Each damaged copy of the placed layout must be refused for the reason that its case names.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-selftest: $(B)/place/vxu.def
	@for case in $(FLOORPLAN_CASES); do \
	  only=$$(sed -n 's/^# only: //p' $$case); \
	  if [ -n "$$only" ] && [ "$$only" != "$(NAME)" ]; then echo "$$case: for $$only only, not run on $(NAME)"; continue; fi; \
	  group=$$(sed -n 's/^# expect: //p' $$case); \
	  floorplan_damage=$$case openroad -no_splash -exit checks/check_floorplan.tcl > $(B)/flow/selftest.log 2>&1; \
	  if grep -q "^FAIL $$group:" $(B)/flow/selftest.log; then \
	    echo "$$case: refused: $$(grep -m1 "^FAIL $$group:" $(B)/flow/selftest.log)"; \
	  else \
	    echo "$$case: not refused for $$group"; tail -5 $(B)/flow/selftest.log; exit 1; \
	  fi; \
	done

picture: $(B)/place/vxu.def
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/place/vxu.def picture_png=doc/images/$(PICTURE_PREFIX)placed.png \
	  openroad -no_splash -exit flow/picture.tcl

# clock tree, routing, GDS and hand-off views
ASAP7 := $(FLOW_HOME)/platforms/asap7
MERGE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/$(MACRO).lef
MERGE_CELLS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
MERGE_GDS = klayout -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lef_files="$(MERGE_LEFS)" \
  -rd cell_gds="$(MERGE_CELLS)" -rd allow_empty='fake.*' -rd top=$(TOP)

.PHONY: cts route eco final layout picture-routed
cts: $(B)/cts/vxu.def
route: $(B)/route/vxu.def
eco: $(B)/eco/vxu.def
final: $(B)/final/vxu.gds
ifeq ($(METAL),)
layout: cts route eco final views signoff/$(NAME).power.toml
else
layout: synth final views signoff/$(NAME).power.toml
endif

# Clock insertion and skew, one corner a session: $(1) database, $(2) output folder, $(3) extracted or not
define clock_reports
	for corner in slow fast; do \
	  report_db=$(1) report_corner=$$corner report_file=$(2)/clocks_$$corner.tsv report_extracted=$(3) \
	    $(LAYOUT) flow/clock_report.tcl > $(2)/clocks_$$corner.log 2>&1 || { tail -20 $(2)/clocks_$$corner.log; exit 1; }; \
	done
	cat $(2)/clocks_slow.tsv $(2)/clocks_fast.tsv
endef

$(B)/cts/vxu.def $(B)/cts/vxu.odb $(B)/cts/vxu.v &: $(B)/place/vxu.odb flow/cts.tcl flow/chains.tcl flow/scan_order.tcl flow/clock_report.tcl $(STAGE_INPUTS)
	mkdir -p $(B)/cts
	$(call stage,flow/cts.tcl,$(B)/flow/9_cts.log)
	$(call clock_reports,$(B)/cts/vxu.odb,$(B)/cts,0)
	cat $(B)/cts/summary.txt

# Global routing with its repair alone, on which a trial height of the shorter outline is judged
.PHONY: global-route
global-route: $(B)/route/global_summary.txt

$(B)/route/global_summary.txt: $(B)/cts/vxu.odb flow/route.tcl flow/chains.tcl flow/congestion_regions.py $(STAGE_INPUTS)
	mkdir -p $(B)/route
	VXU_ROUTE_STOP=global $(LAYOUT) flow/route.tcl > $(B)/flow/10_global_route.log 2>&1 || { tail -40 $(B)/flow/10_global_route.log; exit 1; }
	$(call congestion_regions,$(B)/route/congestion.rpt,$(B)/cts/vxu.def) > $(B)/route/congestion_regions.txt
	cat $(B)/route/global_summary.txt $(B)/route/congestion_regions.txt

$(B)/route/vxu.def $(B)/route/vxu.odb &: $(B)/cts/vxu.odb flow/route.tcl flow/chains.tcl flow/clock_report.tcl $(STAGE_INPUTS)
	mkdir -p $(B)/route
	$(call stage,flow/route.tcl,$(B)/flow/10_route.log)
	$(call clock_reports,$(B)/route/vxu.odb,$(B)/route,1)
	cat $(B)/route/summary.txt

$(B)/eco/vxu.def $(B)/eco/vxu.odb &: $(B)/route/vxu.odb flow/eco.tcl flow/chains.tcl $(STAGE_INPUTS)
	mkdir -p $(B)/eco
	$(call stage,flow/eco.tcl,$(B)/flow/12_eco.log)
	cat $(B)/eco/summary.txt

ifeq ($(METAL),)
$(B)/final/vxu.gds $(B)/final/vxu.def &: $(B)/eco/vxu.def flow/final.tcl flow/final_gds.py $(STAGE_INPUTS)
	mkdir -p $(B)/final
	$(call stage,flow/final.tcl,$(B)/flow/11_final.log)
	$(MERGE_GDS) -rd def_file=$(B)/final/vxu.def -rd gds_file=$(B)/final/vxu.gds -r flow/final_gds.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	tail -3 $(B)/final/gds.log
else
include flow/metal.mk
endif

# A derivative's release is its own layout: the final DEF and GDS built again must be the bytes
# whose digests runs/base.csv records for its configuration.
.PHONY: digest-check
digest-check: $(B)/final/vxu.gds
	@def=$$(sha256sum < $(B)/final/vxu.def | cut -d' ' -f1); gds=$$(sha256sum < $(B)/final/vxu.gds | cut -d' ' -f1); \
	row=$$(grep "^$(NAME)," runs/base.csv); \
	if [ -z "$$row" ] || [ $$(echo "$$row" | wc -l) -ne 1 ]; then echo "digest-check: FAIL, runs/base.csv holds no single row of $(NAME)"; exit 1; fi; \
	if [ "$$(echo $$row | cut -d, -f4,5)" != "$$def,$$gds" ]; then \
	  echo "digest-check: FAIL, $(NAME)'s layout is not release $$(echo $$row | cut -d, -f2)'s: DEF $$def, GDS $$gds"; exit 1; fi; \
	echo "digest-check: $(NAME) is release $$(echo $$row | cut -d, -f2)'s layout ($$(echo $$row | cut -d, -f3)): DEF $$def, GDS $$gds"

# supply sources under the bumps, from the final DEF
signoff/$(NAME).power.toml: $(B)/final/vxu.def flow/bumps.py
	python3 flow/bumps.py $(B)/final/vxu.def $@

picture-routed: $(B)/route/vxu.def
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/route/vxu.def picture_png=doc/images/$(PICTURE_PREFIX)routed.png \
	  openroad -no_splash -exit flow/picture.tcl
