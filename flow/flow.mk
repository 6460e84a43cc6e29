# Layout flow from synthesis to placement, its checks and the early sign-off

SIGNOFF ?= signoff
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_INPUTS := flow/settings.tcl flow/setup.tcl $(SDC_FILES)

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

build/flow/2_io.odb: build/flow/1_floorplan.odb flow/io.tcl $(STAGE_INPUTS)
	$(call stage,flow/io.tcl,build/flow/2_io.log)

build/flow/3_macros.odb: build/flow/2_io.odb flow/macros.tcl $(STAGE_INPUTS)
	$(call stage,flow/macros.tcl,build/flow/3_macros.log)

build/flow/4_taps.odb: build/flow/3_macros.odb flow/taps.tcl $(STAGE_INPUTS)
	$(call stage,flow/taps.tcl,build/flow/4_taps.log)

build/flow/5_pdn.odb: build/flow/4_taps.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call stage,flow/pdn.tcl,build/flow/5_pdn.log)

build/flow/6_scan.odb: build/flow/5_pdn.odb flow/scan.tcl $(STAGE_INPUTS)
	$(call stage,flow/scan.tcl,build/flow/6_scan.log)
	grep '^scan:' build/flow/6_scan.log

build/place/vxu.def build/place/vxu.odb build/place/vxu.v &: build/flow/6_scan.odb flow/place.tcl $(STAGE_INPUTS)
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
