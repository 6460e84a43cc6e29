# Formal proof that the add pipe's check meets only the staged entry (make formal)

FORMAL_BUILD := $(B)/formal
FORMAL_YOSYS ?= yosys
FORMAL_SBY ?= sby
FORMAL_CELLS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/AOI22x1_ASAP7_75t_L.v \
  tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v
FORMAL_TARGET := formal/vxu_formal.sv formal/check2_tag.sv
FORMAL_LEMMAS := formal/pipeline_ages.sv
FORMAL_CONFIGURATION := VXU_TOP=$(TOP) VXU_THREAD_BITS=$(THREAD_BITS)
FORMAL_INPUTS := formal/prepare.py formal/sram_box.v formal/check2.sby $(FORMAL_TARGET) $(FORMAL_LEMMAS) \
  $(FORMAL_CELLS) $(RTL_FILES) $(wildcard rtl/*.vh)

# $(1) run name, $(2) sed case applied to a copy of the RTL or empty, $(3) checker files,
# $(4) defines, $(5) sby task
define formal_run
	@rm -rf $(FORMAL_BUILD)/$(1)
	@mkdir -p $(FORMAL_BUILD)/$(1)/rtl
	@cp $(RTL_FILES) $(wildcard rtl/*.vh) $(FORMAL_BUILD)/$(1)/rtl/
	@if [ -n "$(2)" ]; then \
	  file=$$(sed -n 's/^# file: //p' $(2)); \
	  sed -f $(2) rtl/$$file > $(FORMAL_BUILD)/$(1)/rtl/$$file; \
	  if cmp -s rtl/$$file $(FORMAL_BUILD)/$(1)/rtl/$$file; then echo "$(NAME) $(1): $(2) left $$file as it was"; exit 1; fi; \
	fi
	@FORMAL_FILES="$(FORMAL_CELLS) $(addprefix $(FORMAL_BUILD)/$(1)/,$(RTL_FILES)) $(3)" \
	  FORMAL_DEFINES="$(4) $(FORMAL_CONFIGURATION) $(RTL_DEFINES)" FORMAL_OUTPUT=$(FORMAL_BUILD)/$(1)/vxu_formal.il \
	  $(FORMAL_YOSYS) -q -l $(FORMAL_BUILD)/$(1)/prepare.log -y formal/prepare.py > /dev/null 2> $(FORMAL_BUILD)/$(1)/prepare.err \
	  || { tail -5 $(FORMAL_BUILD)/$(1)/prepare.log; tail -5 $(FORMAL_BUILD)/$(1)/prepare.err; \
	       echo "$(NAME) $(1): FAIL, the design was not prepared"; exit 1; }
	@cp formal/check2.sby $(FORMAL_BUILD)/$(1)/
	@cd $(FORMAL_BUILD)/$(1) && $(FORMAL_SBY) -f check2.sby $(5) > sby.log 2>&1; true
endef

# wall-clock seconds of a run, from its log
formal_seconds = $$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(FORMAL_BUILD)/$(1)/sby.log)

# The run must pass. A proof that stays undecided or reaches the time-out fails.
# $(1) run name, $(2) what the run proves
define formal_pass
	@if grep -q 'DONE (PASS' $(FORMAL_BUILD)/$(1)/sby.log; then \
	  echo "$(NAME) $(1): pass, $$(grep -o 'successful proof by k-induction' $(FORMAL_BUILD)/$(1)/sby.log || echo "$$(grep -c 'reached cover statement' $(FORMAL_BUILD)/$(1)/sby.log) covers reached")$(if $(2),; $(2)), $(call formal_seconds,$(1)) s"; \
	else \
	  grep -E 'failed assertion|unreached cover|summary: +vxu_formal\.|TIMEOUT|DONE' $(FORMAL_BUILD)/$(1)/sby.log | head -n 5; \
	  echo "$(NAME) $(1): FAIL, see $(FORMAL_BUILD)/$(1)/sby.log"; exit 1; \
	fi
endef

# The run must find a trace that breaks the target assertion.
# $(1) run name
define formal_fail
	@if grep -q 'DONE (FAIL' $(FORMAL_BUILD)/$(1)/sby.log && grep -q 'failed assertion .* at .*check2_tag.sv:' $(FORMAL_BUILD)/$(1)/sby.log; then \
	  echo "$(NAME) $(1): counterexample as expected, in cycle $$(grep -o -E 'Checking assertions in step [0-9]+' $(FORMAL_BUILD)/$(1)/sby.log | tail -n 1 | grep -o -E '[0-9]+$$'), $(call formal_seconds,$(1)) s"; \
	else \
	  grep -E 'failed assertion|TIMEOUT|DONE' $(FORMAL_BUILD)/$(1)/sby.log | head -n 5; \
	  echo "$(NAME) $(1): FAIL, no counterexample to the target"; exit 1; \
	fi
endef

FORMAL_PASS_RUNS := formal-check2 formal-check2-compare-stuck formal-check2-cover
FORMAL_FAIL_RUNS := formal-check2-no-reset formal-check2-early-check formal-check2-stage-gate

.PHONY: formal formal-runs $(FORMAL_PASS_RUNS) $(FORMAL_FAIL_RUNS)

formal-runs: $(FORMAL_PASS_RUNS) $(FORMAL_FAIL_RUNS)

# both thread widths
# Without a grade or variant, make formal runs the derivative's six runs after the block's. Every
# run goes on after a failure (-k), and the target fails if any run failed.
ifeq ($(SUFFIX),)
formal:
	@status=0; \
	$(MAKE) --no-print-directory -k formal-runs || status=1; \
	$(MAKE) --no-print-directory -k VARIANT=t4 formal-runs || status=1; \
	exit $$status
else
formal: formal-runs
endif

# proofs on the RTL and on the RTL with the check-port-2 tag compare stuck at 1
formal-check2: $(FORMAL_INPUTS)
	$(call formal_run,check2,,$(FORMAL_TARGET) $(FORMAL_LEMMAS),,prove)
	$(call formal_pass,check2)

formal-check2-compare-stuck: $(FORMAL_INPUTS) tests/cases/formal_check2_compare_stuck.sed
	$(call formal_run,check2_compare_stuck,tests/cases/formal_check2_compare_stuck.sed,$(FORMAL_TARGET) $(FORMAL_LEMMAS),,prove)
	$(call formal_pass,check2_compare_stuck,the check-port-2 tag compare stuck at 1 is unreachable)

# All three covers must be reached, so that the proof is not about a slice that never checks or
# never runs its highest thread.
formal-check2-cover: $(FORMAL_INPUTS)
	$(call formal_run,check2_cover,,$(FORMAL_TARGET),,cover)
	$(call formal_pass,check2_cover)

# Variants that must fail: without the power-up reset, with the add pipe's check one cycle
# early, which the pipe timing rules out today, and with the gate of the retirement register's
# tag opened too seldom, which only a faithful model of the clock gates can see. The second must
# break the compare while another entry is staged.
formal-check2-no-reset: $(FORMAL_INPUTS)
	$(call formal_run,check2_no_reset,,$(FORMAL_TARGET),NO_POWER_UP_RESET,bmc)
	$(call formal_fail,check2_no_reset)

formal-check2-early-check: $(FORMAL_INPUTS) tests/cases/formal_early_add_check.sed
	$(call formal_run,check2_early_check,tests/cases/formal_early_add_check.sed,$(FORMAL_TARGET),STAGED_ONLY,bmc)
	$(call formal_fail,check2_early_check)

formal-check2-stage-gate: $(FORMAL_INPUTS) tests/cases/formal_stage_gate.sed
	$(call formal_run,check2_stage_gate,tests/cases/formal_stage_gate.sed,$(FORMAL_TARGET),,bmc)
	$(call formal_fail,check2_stage_gate)
