# Lousada-VXU build

SIGNOFF ?= signoff
JOBS ?= 8
# more options of the whole sign-off run, such as --record at a release
SIGNOFF_ARGS ?=

# Speed grade: empty for the 1.0 GHz grade (configuration vxu, built in build/), 1g1 for the
# 1.1 GHz grade (configuration vxu_1g1, built in build/1g1/). Both grades share the RTL, the
# floorplan and the flow; the grade's functional constraints set the clock.
# Variant: t4 for the four-thread derivative (configuration vxu_t4, top vxu_t4, built in
# build/t4/), c for the shorter-outline derivative (configuration vxu_c, top vxu_c, built in
# build/c/), from the same RTL and flow at 1.0 GHz.
GRADE ?=
VARIANT ?=
ifneq ($(GRADE),)
ifneq ($(VARIANT),)
$(error GRADE and VARIANT name different configurations; give one)
endif
endif
SUFFIX := $(GRADE)$(VARIANT)
ifeq ($(SUFFIX),)
NAME := vxu
B := build
SDC_FUNC := constraints/vxu_func.sdc
DESIGN := design.json
else
NAME := vxu_$(SUFFIX)
B := build/$(SUFFIX)
SDC_FUNC := constraints/vxu_$(SUFFIX)_func.sdc
DESIGN := design_$(SUFFIX).json
endif
CONFIG := signoff/$(NAME).toml
# a trial height of the shorter-outline derivative in core rows, built beside the chosen one
ROWS ?=
ifneq ($(ROWS),)
ifneq ($(VARIANT),c)
$(error ROWS sets a trial height of VARIANT=c only)
endif
B := $(B)-$(ROWS)
endif
export VXU_ROWS := $(ROWS)
# a trial seed of the placer, built beside the others
SEED ?=
ifneq ($(SEED),)
B := $(B)-s$(SEED)
endif
export VXU_SEED := $(SEED)
# The shorter-outline derivative's height was judged on layouts made at four threads, and a layout
# repeats exactly only at the same count.
ifeq ($(VARIANT),c)
THREADS ?= 4
endif
design_field = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
MACRO := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["macros"][0])')
THREAD_BITS := $(if $(filter t4,$(VARIANT)),2,1)
# A metal-only change: the final layout is a released layout, built again, with a patch of its tie
# and spare cells (flow/metal.mk; eco/base.txt names the releases). METAL empty runs the whole flow
# from the RTL instead.
METAL ?= 1
# the sign-off command's own folder for a whole run of the configuration
SO := build/signoff/$(NAME)
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
export VXU_BUILD := $(B)
export VXU_GRADE := $(GRADE)
export VXU_NAME := $(NAME)
export VXU_TOP := $(TOP)
export VXU_MACRO := $(MACRO)
export VXU_SDC_FUNC := $(SDC_FUNC)

# the installed flow's platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench function early model signoff clean

all: views

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/reports.mk
include model/model.mk
include formal/formal.mk
include checks/checks.mk

# checks run at every landing, in four groups side by side, each in its own build folder and log:
# the 1.0 GHz grade's function, the bench's own faults, proofs, review bench, synthesis, placement,
# equivalence, early sign-off, floorplan check and spares on the placed layout; the 1.1 GHz grade's
# synthesis, placement and early sign-off, and its release 1.4.3 built from release 1.4.2's commit
# (the start's digests, the patch against its generator and the final stage with its layer
# comparison, then the comparison's self-test and the chain trace with its self-test; the sign-off
# runs of the changed layout are not part of it); the four-thread derivative's bench, review bench,
# synthesis, placement, floorplan check, early sign-off and the bench's own faults; and the same for
# the shorter-outline derivative, whose pins are then compared with the block's placed layout.
CI_GROUPS := ci-block ci-1g1 ci-t4 ci-c
.PHONY: ci $(CI_GROUPS)
ci:
	@rm -rf $(B)/ci; mkdir -p $(B)/ci; \
	for group in $(CI_GROUPS); do \
	  ( $(MAKE) --no-print-directory $$group > $(B)/ci/$$group.log 2>&1; echo $$? > $(B)/ci/$$group.status ) & \
	done; \
	wait; \
	status=0; \
	for group in $(CI_GROUPS); do \
	  echo "==== $$group: exit $$(cat $(B)/ci/$$group.status)"; cat $(B)/ci/$$group.log; \
	  [ "$$(cat $(B)/ci/$$group.status)" = 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then $(MAKE) --no-print-directory VARIANT=c compare-lef compare-lef-selftest || status=1; fi; \
	for group in $(CI_GROUPS); do echo "$$group: exit $$(cat $(B)/ci/$$group.status)"; done; \
	exit $$status

ci-block:
	$(MAKE) --no-print-directory function check-whitebox check-whitebox-selftest check-sram-model \
	  check-sram-model-selftest check-bench-mutants formal review-clear review-clear-selftest place equivalence early \
	  check-floorplan check-floorplan-selftest spares-placed

ci-1g1: early-1g1 metal-1g1

ci-t4: bench-t4 early-t4 review-t4
	$(MAKE) --no-print-directory VARIANT=t4 check-bench-mutants

ci-c:
	$(MAKE) --no-print-directory JOBS=4 bench-c early-c review-c
	$(MAKE) --no-print-directory VARIANT=c check-bench-mutants

.PHONY: spares-placed metal-1g1
spares-placed:
	$(MAKE) --no-print-directory spares spares-selftest SPARES_DEF=$(B)/place/vxu.def

metal-1g1:
	$(MAKE) --no-print-directory GRADE=1g1 final layer-diff-selftest check-chains check-chains-selftest

.PHONY: early-1g1
early-1g1:
	$(MAKE) --no-print-directory GRADE=1g1 early

# the four-thread derivative: its twelve bench runs, and synthesis, placement, the floorplan check
# and the early sign-off of its placed layout
.PHONY: bench-t4 early-t4
bench-t4:
	$(MAKE) --no-print-directory VARIANT=t4 bench

early-t4:
	$(MAKE) --no-print-directory VARIANT=t4 early check-floorplan

# the clearing snapshot's review bench and its self-test on each derivative
.PHONY: review-t4 review-c
review-t4:
	$(MAKE) --no-print-directory VARIANT=t4 review-clear review-clear-selftest

review-c:
	$(MAKE) --no-print-directory VARIANT=c review-clear review-clear-selftest

# the shorter-outline derivative: its twelve bench runs, and synthesis, placement, the floorplan
# check with its self-test and the early sign-off of its placed layout
.PHONY: bench-c early-c
bench-c:
	$(MAKE) --no-print-directory VARIANT=c bench

early-c:
	$(MAKE) --no-print-directory VARIANT=c early check-floorplan check-floorplan-selftest

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(B)/signoff/function -j $(JOBS)

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out $(B)/signoff/bench -j $(JOBS)

# The whole sign-off: every stage to GDS and the views, the sign-off command, then our own checks,
# the read-port report, the views' check with its self-test, the power and IR checks at the
# worst bump alignments of the 10 um ranking and of the finer ranking around them, the hold-cell
# count, the power breakdown and the spare cells on the final layout; then, for a metal-only change,
# its start's digests, the layer comparison, the abstract's pins and the chain trace, each with its
# self-test, and for a layout built from the RTL (METAL empty) its digests.
# All always run, and the target fails if any failed.
OWN_FINAL := SCAN_NETLIST=$(B)/final/vxu.v SCAN_CHAINS=$(B)/eco/scan_chains.txt \
  RESET_X_NETLIST=$(B)/final/vxu.v CELL_MIX_INPUT=$(B)/final/vxu.def MACRO_POWER_DEF=$(B)/final/vxu.def \
  CLOCK_GATING_NETLIST=$(B)/final/vxu.v

signoff: layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory read-ports || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-views-selftest CHECK_VIEWS_FIRST= || status=1; \
	$(MAKE) --no-print-directory ir-alignments || status=1; \
	$(MAKE) --no-print-directory ir-fine || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	$(MAKE) --no-print-directory breakdown || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory spares-selftest || status=1; \
	$(if $(METAL),$(foreach check,start-check layer-diff layer-diff-selftest compare-abstract compare-abstract-selftest \
	  check-chains check-chains-selftest,$(MAKE) --no-print-directory $(check) || status=1;) \
	  $(MAKE) --no-print-directory check-scan-selftest $(OWN_FINAL) || status=1;) \
	$(if $(METAL),,$(MAKE) --no-print-directory digest-check || status=1;) \
	exit $$status

clean:
	rm -rf $(B)/*
