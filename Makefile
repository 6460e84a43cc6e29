# Lousada-VXU build

SIGNOFF ?= signoff
CONFIG := signoff/vxu.toml
JOBS ?= 8

# the installed flow's platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench function early model signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include checks/checks.mk

# checks run at every landing
ci: function place equivalence early check-floorplan check-floorplan-selftest

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench -j $(JOBS)

clean:
	rm -rf build/*
