# Lousada-VXU build

SIGNOFF ?= signoff
CONFIG := signoff/vxu.toml
JOBS ?= 8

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
include checks/checks.mk

# checks run at every landing
ci: function check-whitebox check-whitebox-selftest check-sram-model check-sram-model-selftest place equivalence early check-floorplan check-floorplan-selftest

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench -j $(JOBS)

# The whole sign-off: every stage to GDS and the views, the sign-off command, then our own checks,
# the read-port report, the views' check with its self-test, the power and IR checks at the
# worst bump alignments, and the hold-cell count and the power breakdown, on the final layout.
# All always run, and the target fails if any failed.
OWN_FINAL := SCAN_NETLIST=build/final/vxu.v SCAN_CHAINS=build/eco/scan_chains.txt \
  RESET_X_NETLIST=build/final/vxu.v CELL_MIX_INPUT=build/final/vxu.def MACRO_POWER_DEF=build/final/vxu.def \
  CLOCK_GATING_NETLIST=build/final/vxu.v

signoff: layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(OWN_FINAL) || status=1; \
	$(MAKE) --no-print-directory read-ports || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-views-selftest CHECK_VIEWS_FIRST= || status=1; \
	$(MAKE) --no-print-directory ir-alignments || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	$(MAKE) --no-print-directory breakdown || status=1; \
	exit $$status

clean:
	rm -rf build/*
