# Own checks, for the targets that the sign-off command does not measure

include tools/own_checks.mk

OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_DIR := $(B)/owncheck
OWN_CHECKS := check-scan check-reset-x check-clock-tree check-cell-mix check-macro-power check-clock-gating check-whitebox
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))
OWN_MAKE = $(MAKE) -f $(OWN_MAKEFILE) --no-print-directory
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/$(MACRO).v
OWN_SIM_DEFINES := VXU_TOP=$(TOP) VXU_THREAD_BITS=$(THREAD_BITS)

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(OWN_SELFTESTS) check-clock-tree-placed \
  check-sram-model check-sram-model-selftest

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL,$$failed"; exit 1; fi; \
	echo "own checks: PASS, $(words $(OWN_CHECKS)) checks"

own-checks-selftest:
	@failed=""; \
	for test in $(OWN_SELFTESTS); do \
	  $(OWN_MAKE) $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "own self-tests: FAIL,$$failed"; exit 1; fi; \
	echo "own self-tests: PASS, $(words $(OWN_SELFTESTS)) checks refused their damaged inputs"

# scan shift
SCAN_NETLIST ?= $(B)/place/vxu.v
SCAN_CHAINS ?= $(B)/place/scan_chains.txt
SCAN_DIR ?= $(OWN_DIR)/scan

check-scan: $(SCAN_NETLIST)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@python3 checks/scan_shift.py prepare $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/structure.txt
	@python3 checks/cell_models.py $(SCAN_NETLIST) $(SCAN_DIR)/cells.v --models $(CELL_MODELS) \
	  || { echo "scan_shift: FAIL, no cell models for $(SCAN_NETLIST)"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/cells.v $(CELL_MODELS) $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call netlist_sim,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log); \
	python3 checks/scan_shift.py judge $(SCAN_DIR)/sim.log $(SCAN_DIR)/structure.txt $$?

SCAN_CASES := $(wildcard tests/cases/owncheck_scan_*.awk)
check-scan-selftest: $(SCAN_NETLIST)
	@for case in $(SCAN_CASES); do \
	  folder=$(OWN_DIR)/selftest/$$(basename $$case .awk); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  applies=$$(sed -n 's/^# applies: //p' $$case); \
	  if [ -n "$$applies" ] && ! grep -q "^  $$applies" $(SCAN_CHAINS); then \
	    echo "$$case: not applicable, no chain of $(SCAN_CHAINS) holds a cell $$applies*"; continue; fi; \
	  awk -f $$case $(SCAN_CHAINS) > $$folder/scan_chains.txt; \
	  if cmp -s $(SCAN_CHAINS) $$folder/scan_chains.txt; then echo "$$case: left the chain trace as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case "^$$(sed -n 's/^# expect: //p' $$case)" $$folder/check.log \
	    $(OWN_MAKE) check-scan SCAN_CHAINS=$$folder/scan_chains.txt SCAN_DIR=$$folder/run || exit 1; \
	done

# control outputs after reset
RESET_X_NETLIST ?= $(B)/place/vxu.v
RESET_X_DIR ?= $(OWN_DIR)/reset_x

check-reset-x: $(RESET_X_NETLIST)
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	@python3 checks/cell_models.py $(RESET_X_NETLIST) $(RESET_X_DIR)/cells.v --models $(CELL_MODELS) \
	  || { echo "reset_x: FAIL, no cell models for $(RESET_X_NETLIST)"; exit 1; }
	@printf '%s\n' $(RESET_X_DIR)/cells.v $(CELL_MODELS) $(RESET_X_NETLIST) checks/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@$(call netlist_sim,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/sim.log); \
	python3 checks/sim_verdict.py reset_x $(RESET_X_DIR)/sim.log $$?

RESET_X_CASES := $(wildcard tests/cases/owncheck_reset_x_*.sed)
check-reset-x-selftest: $(RESET_X_NETLIST)
	@for case in $(RESET_X_CASES); do \
	  folder=$(OWN_DIR)/selftest/$$(basename $$case .sed); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$case $(RESET_X_NETLIST) > $$folder/vxu.v; \
	  if cmp -s $(RESET_X_NETLIST) $$folder/vxu.v; then echo "$$case: left the netlist as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case "^reset_x: FAIL.* first $$(sed -n 's/^# expect: //p' $$case) " $$folder/check.log \
	    $(OWN_MAKE) check-reset-x RESET_X_NETLIST=$$folder/vxu.v RESET_X_DIR=$$folder/run || exit 1; \
	done

# clock tree insertion delay and skew
# The SPEF path takes % for the corner (SS, TT or FF); with no SPEF, parasitics are estimated
# from placement.
CLOCK_TREE_DEF ?= $(B)/final/vxu.def
CLOCK_TREE_SPEF ?= $(SO)/parasitics/%.spef
CLOCK_TREE_DIR ?= $(OWN_DIR)/clock_tree
CLOCK_TREE_CORNERS := SS TT FF
# the derivative keeps 15 ps of the 80 ps for a later metal-only change
CLOCK_TREE_SKEW_SS := $(if $(VARIANT),--skew-ss=65,)

check-clock-tree:
	@rm -rf $(CLOCK_TREE_DIR)
	@mkdir -p $(CLOCK_TREE_DIR)
	@for corner in $(CLOCK_TREE_CORNERS); do \
	  clock_tree_corner=$$corner clock_tree_def=$(CLOCK_TREE_DEF) clock_tree_spef=$(subst %,$$corner,$(CLOCK_TREE_SPEF)) \
	  clock_tree_result=$(CLOCK_TREE_DIR)/$$corner.txt \
	  openroad -no_splash -exit -threads 1 checks/clock_tree.tcl > $(CLOCK_TREE_DIR)/$$corner.log 2>&1 & \
	done; \
	wait
	@python3 checks/clock_tree.py $(CLOCK_TREE_SKEW_SS) $(addprefix $(CLOCK_TREE_DIR)/,$(addsuffix .txt,$(CLOCK_TREE_CORNERS)))

# The placed layout has no tree, so this must fail.
check-clock-tree-placed: $(B)/place/vxu.def
	@$(OWN_MAKE) check-clock-tree CLOCK_TREE_DEF=$(B)/place/vxu.def CLOCK_TREE_SPEF= CLOCK_TREE_DIR=$(OWN_DIR)/clock_tree_placed

check-clock-tree-selftest: $(B)/place/vxu.def
	@mkdir -p $(OWN_DIR)/selftest
	@checks/expect_refusal.sh check-clock-tree-placed "^clock_tree: FAIL, worst insertion" $(OWN_DIR)/selftest/clock_tree_placed.log \
	  $(OWN_MAKE) check-clock-tree-placed

# share of SLVT cells
CELL_MIX_INPUT ?= $(B)/place/vxu.def

check-cell-mix: $(CELL_MIX_INPUT)
	@python3 checks/cell_mix.py $(CELL_MIX_INPUT)

check-cell-mix-selftest: $(B)/place/vxu.v
	@mkdir -p $(OWN_DIR)/selftest
	@sed -f tests/cases/owncheck_cell_mix_slvt.sed $(B)/place/vxu.v > $(OWN_DIR)/selftest/cell_mix_slvt.v
	@checks/expect_refusal.sh tests/cases/owncheck_cell_mix_slvt.sed "^cell_mix: FAIL" $(OWN_DIR)/selftest/cell_mix_slvt.log \
	  python3 checks/cell_mix.py $(OWN_DIR)/selftest/cell_mix_slvt.v

# power of each SRAM macro in the sign-off power report
MACRO_POWER_REPORT ?= $(SO)/power/instances.tsv
MACRO_POWER_DEF ?= $(B)/place/vxu.def

check-macro-power: $(MACRO_POWER_DEF)
	@python3 checks/macro_power.py $(MACRO_POWER_REPORT) --macro $(MACRO) --def $(MACRO_POWER_DEF) --config $(CONFIG)

# The hand-made table stands in for the report until a full sign-off run has written one.
MACRO_POWER_SAMPLE := $(firstword $(wildcard $(MACRO_POWER_REPORT)) tests/cases/owncheck_power_handmade.tsv)
check-macro-power-selftest: $(MACRO_POWER_DEF)
	@mkdir -p $(OWN_DIR)/selftest
	@echo "$(MACRO_POWER_SAMPLE): as it is: $$(python3 checks/macro_power.py $(MACRO_POWER_SAMPLE) --macro $(MACRO) --def $(MACRO_POWER_DEF) | tail -1)"
	@sed -f tests/cases/owncheck_power_low_macro.sed $(MACRO_POWER_SAMPLE) > $(OWN_DIR)/selftest/power_low_macro.tsv
	@checks/expect_refusal.sh tests/cases/owncheck_power_low_macro.sed "^macro_power: FAIL.* 2\.100 mW" $(OWN_DIR)/selftest/power_low_macro.log \
	  python3 checks/macro_power.py $(OWN_DIR)/selftest/power_low_macro.tsv --macro $(MACRO) --def $(MACRO_POWER_DEF)

# share of clk registers behind a clock gate, and a reason for each ungated group
CLOCK_GATING_NETLIST ?= $(B)/place/vxu.v
CLOCK_GATING_REASONS := checks/clock_gating_reasons.txt

check-clock-gating: $(CLOCK_GATING_NETLIST)
	@python3 checks/clock_gating.py $(CLOCK_GATING_NETLIST) $(CLOCK_GATING_REASONS)

CLOCK_GATING_CASES := $(wildcard tests/cases/owncheck_clock_gating_*.sed)
check-clock-gating-selftest: $(CLOCK_GATING_NETLIST)
	@if [ -z "$(CLOCK_GATING_CASES)" ]; then echo "check-clock-gating-selftest: no damaged cases"; exit 1; fi
	@for case in $(CLOCK_GATING_CASES); do \
	  folder=$(OWN_DIR)/selftest/$$(basename $$case .sed); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$case $(CLOCK_GATING_NETLIST) > $$folder/vxu.v; \
	  if cmp -s $(CLOCK_GATING_NETLIST) $$folder/vxu.v; then echo "$$case: left the netlist as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case "^clock_gating: FAIL.* $$(sed -n 's/^# expect: //p' $$case)" $$folder/check.log \
	    python3 checks/clock_gating.py $$folder/vxu.v $(CLOCK_GATING_REASONS) || exit 1; \
	done

# White-box checks of the working file's stored check state and the retirement stage's checked
# flag, on the RTL in every testbench run. They stand outside the sign-off command, whose
# testbench may not reach inside the design.
WHITEBOX_RTL ?= rtl
WHITEBOX_DIR ?= $(OWN_DIR)/whitebox

check-whitebox:
	@python3 checks/whitebox.py --sim "$(rtl_sim)" --rtl $(WHITEBOX_RTL) --out $(WHITEBOX_DIR) --design $(DESIGN)

# Each case is a mutant that the sign-off command's mutation check leaves alive; the white-box
# checks must refuse it.
WHITEBOX_CASES := $(wildcard tests/cases/whitebox_*.sed)
check-whitebox-selftest:
	@if [ -z "$(WHITEBOX_CASES)" ]; then echo "check-whitebox-selftest: no mutants"; exit 1; fi
	@for case in $(WHITEBOX_CASES); do \
	  folder=$(OWN_DIR)/selftest/$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.v rtl/*.vh $$folder/rtl/; \
	  sed -f $$case rtl/$$file > $$folder/rtl/$$file; \
	  if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "$$case: left $$file as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case "^whitebox: FAIL" $$folder/check.log \
	    $(OWN_MAKE) check-whitebox WHITEBOX_RTL=$$folder/rtl WHITEBOX_DIR=$$folder/run || exit 1; \
	done

# the SRAM model's flag on a read of the word that the same edge writes
SRAM_MODEL ?= tb/models/fakeregfile_64x64.v
SRAM_MODEL_BENCH ?= checks/sram_model_tb.sv
SRAM_MODEL_DIR ?= $(OWN_DIR)/sram_model

check-sram-model:
	@rm -rf $(SRAM_MODEL_DIR)
	@mkdir -p $(SRAM_MODEL_DIR)
	@$(rtl_sim) $(SRAM_MODEL) $(SRAM_MODEL_BENCH) --top sram_model_tb > $(SRAM_MODEL_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E ': word [0-9]+ read' $(SRAM_MODEL_DIR)/sim.log; \
	python3 checks/sim_verdict.py sram_model $(SRAM_MODEL_DIR)/sim.log $$status

# Each case reads the word that its edge writes, once with the read's process first and once
# with the write's, and the model must report that word.
SRAM_MODEL_CASES := $(wildcard tests/cases/sram_model_*.sed)
check-sram-model-selftest:
	@if [ -z "$(SRAM_MODEL_CASES)" ]; then echo "check-sram-model-selftest: no damaged benches"; exit 1; fi
	@for case in $(SRAM_MODEL_CASES); do \
	  folder=$(OWN_DIR)/selftest/$$(basename $$case .sed); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -f $$case $(SRAM_MODEL_BENCH) > $$folder/sram_model_tb.sv; \
	  if cmp -s $(SRAM_MODEL_BENCH) $$folder/sram_model_tb.sv; then echo "$$case: left the bench as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case ": $$(sed -n 's/^# expect: //p' $$case)" $$folder/check.log \
	    $(OWN_MAKE) check-sram-model SRAM_MODEL_BENCH=$$folder/sram_model_tb.sv SRAM_MODEL_DIR=$$folder/run || exit 1; \
	done

# One testbench run on a copy of the RTL, which passes only with BENCH PASS as its verdict
BENCH_RTL ?= rtl
BENCH_RUN ?= repair
BENCH_RUN_DIR ?= $(OWN_DIR)/bench_run

.PHONY: bench-run check-bench-mutants
bench-run:
	@mkdir -p $(BENCH_RUN_DIR)
	@$(rtl_sim) -I$(BENCH_RTL) $(addprefix -D,$(RTL_DEFINES) $(BENCH_DEFINES)) -f tb/vxu_tb.f \
	  $(patsubst rtl/%,$(BENCH_RTL)/%,$(RTL_FILES)) --top vxu_tb +test=$(BENCH_RUN) +period_ns=$(CLK_PERIOD_NS) \
	  > $(BENCH_RUN_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -m3 '^ERROR' $(BENCH_RUN_DIR)/sim.log; \
	verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $(BENCH_RUN_DIR)/sim.log | tail -n 1); \
	echo "$${verdict:-no verdict} ($(BENCH_RUN) run, exit $$status)"; \
	[ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_RUN_DIR)/sim.log

# Each case is a one-line fault that the mutation check's draw does not hold. The run that it
# names must pass on the RTL and fail with the fault.
BENCH_MUTANT_CASES := $(wildcard tests/cases/bench_*.sed)
check-bench-mutants:
	@if [ -z "$(BENCH_MUTANT_CASES)" ]; then echo "check-bench-mutants: no cases"; exit 1; fi
	@for case in $(BENCH_MUTANT_CASES); do \
	  folder=$(OWN_DIR)/bench_mutants/$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  run=$$(sed -n 's/^# run: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.v rtl/*.vh $$folder/rtl/; \
	  sed -f $$case rtl/$$file > $$folder/rtl/$$file; \
	  if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "$$case: left $$file as it was"; exit 1; fi; \
	  $(OWN_MAKE) bench-run BENCH_RUN=$$run BENCH_RUN_DIR=$$folder/unchanged > $$folder/unchanged.log 2>&1 \
	    || { echo "$$case: the $$run run fails on the RTL"; tail -n 5 $$folder/unchanged.log; exit 1; }; \
	  checks/expect_refusal.sh $$case "^BENCH FAIL" $$folder/check.log \
	    $(OWN_MAKE) bench-run BENCH_RTL=$$folder/rtl BENCH_RUN=$$run BENCH_RUN_DIR=$$folder/run || exit 1; \
	done

# The clearing snapshot's review bench: the tests listed in tests/vxu_clear_review.misses must fail,
# and every other test must pass.
# A derivative runs from the block's list with its own include folders, defines, macro model and
# RTL from its design file in place of the block's, and with its bench's defines first, which
# select its top and REVISION in the bench. Without them the bench would take vxu.
ifeq ($(VARIANT),)
REVIEW_LIST := tests/vxu_clear_review.f
else
REVIEW_LIST := $(B)/review/files.f
endif
REVIEW_BLOCK_MACRO := $(shell python3 -c 'import json; print(json.load(open("design.json"))["macros"][0])')
REVIEW_VARIANT_LINES := $(addprefix +define+,$(BENCH_DEFINES)) $(addprefix +incdir+,$(RTL_INCLUDES)) \
  $(addprefix +define+,$(RTL_DEFINES)) tb/models/$(MACRO).v

# The list is made again on every run, since BENCH_DEFINES can be given on the command line.
.PHONY: $(B)/review/files.f
$(B)/review/files.f: tests/vxu_clear_review.f $(DESIGN) design.json
	@mkdir -p $(dir $@)
	@if [ "$(TOP)" != vxu ] && [ -z "$(BENCH_DEFINES)" ]; then \
	  echo "review-clear: FAIL, the bench of $(DESIGN) sets no define that selects $(TOP)"; exit 1; \
	fi
	@{ printf '%s\n' $(REVIEW_VARIANT_LINES); \
	  grep '^tb/models/' $< | grep -vx 'tb/models/$(REVIEW_BLOCK_MACRO)\.v'; \
	  printf '%s\n' $(RTL_FILES); \
	  grep -v '^+\|^rtl/\|^tb/models/' $<; } > $@.new
	@grep -qx 'rtl/$(TOP).v' $@.new || { echo "review-clear: FAIL, $(DESIGN) lists no rtl/$(TOP).v"; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: review-clear review-clear-selftest
review-clear: $(REVIEW_LIST)
	@mkdir -p $(B)/review
	@tools/sim_bench.sh $(REVIEW_LIST) vxu_clear_review_tb +period_ns=1.0 > $(B)/review/bench.log 2>&1; \
	grep -q '^BENCH \(PASS\|FAIL\)' $(B)/review/bench.log || { tail -5 $(B)/review/bench.log; echo "review-clear: FAIL, no verdict"; exit 1; }; \
	failed=$$(sed -n 's/^FAIL \([a-z0-9_]*\):.*/\1/p' $(B)/review/bench.log | sort -u | tr '\n' ' '); \
	listed=$$(grep -v '^#' tests/vxu_clear_review.misses | awk 'NF {print $$1}' | sort -u | tr '\n' ' '); \
	passed=$$(sed -n 's/^PASS \([a-z0-9_]*\):.*/\1/p' $(B)/review/bench.log | sort -u | wc -l); \
	if [ "$$failed" != "$$listed" ]; then echo "review-clear: FAIL, failing tests [$$failed] against the listed misses [$$listed]"; exit 1; fi; \
	echo "review-clear: pass, $$passed tests with passing checks, listed misses failing as listed: $$failed"

review-clear-selftest: $(REVIEW_LIST)
	python3 tests/vxu_clear_review_selftest.py --list $(REVIEW_LIST) --top $(TOP) $(B)/review/selftest
