# Murphi models of the issue protocol and the pipeline (make model, not in CI)

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --set-capacity 1073741824

# $(1) model, $(2) run name, $(3) deadlock detection, $(4) sed script for the constants
define model_build
	@mkdir -p $(MODEL_BUILD)
	sed $(4) $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(2).m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# The run must end within the limit with no error and every cover reached.
# $(1) run name
define model_pass
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, time limit of $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -m 1 -A 2 'error trace for\|violated\|not hit' $(MODEL_BUILD)/$(1).log; \
	  echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	else \
	  echo "$(1): pass, $$summary"; \
	fi
endef

# The run must find an error, and the first one must be the expected one.
# $(1) run name, $(2) text of the expected error
define model_fail
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	found=$$(grep -m 1 -A 2 'error trace for\|violated' $(MODEL_BUILD)/$(1).log | grep -v '^[[:space:]]*$$' | grep -v 'error trace for' | head -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, time limit of $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "$(1): FAIL, no counterexample found"; exit 1; \
	elif echo "$$found" | grep -q -F '$(2)'; then \
	  echo "$(1): counterexample as expected: $$found"; \
	else \
	  echo "$(1): FAIL, unexpected error: $$found"; exit 1; \
	fi
endef

MODEL_PASS_RUNS := model-protocol model-pipeline-1t2r model-pipeline-2t1r
MODEL_FAIL_RUNS := model-protocol-no-restart model-protocol-no-repair \
  model-protocol-reset-ungated model-protocol-early-release \
  model-pipeline-newest-at-allocation model-pipeline-early-dependent

.PHONY: model $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS)

model: $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS)

# Models as written
model-protocol:
	$(call model_build,vxu_protocol,protocol,stuck,'')
	$(call model_pass,protocol)

model-pipeline-1t2r:
	$(call model_build,vxu_pipeline,pipeline_1t2r,stuttering,-e 's/^  THREADS: 2;/  THREADS: 1;/')
	$(call model_pass,pipeline_1t2r)

model-pipeline-2t1r:
	$(call model_build,vxu_pipeline,pipeline_2t1r,stuttering,-e 's/^  REGS: 2;/  REGS: 1;/')
	$(call model_pass,pipeline_2t1r)

model-pipeline-4t1r: MODEL_TIME_LIMIT := 1800
model-pipeline-4t1r:
	$(call model_build,vxu_pipeline,pipeline_4t1r,stuttering,-e 's/^  THREADS: 2;/  THREADS: 4;/' -e 's/^  REGS: 2;/  REGS: 1;/')
	$(call model_pass,pipeline_4t1r)

# Variants that must fail. Traces are shortest with one thread.
model-protocol-no-restart: MODEL_THREADS := 1
model-protocol-no-restart:
	$(call model_build,vxu_protocol,protocol_no_restart,stuck,-e 's/^  RESTART_HANDSHAKE: true;/  RESTART_HANDSHAKE: false;/')
	$(call model_fail,protocol_no_restart,invariant "operands follow program order" failed)

model-protocol-no-repair: MODEL_THREADS := 1
model-protocol-no-repair:
	$(call model_build,vxu_protocol,protocol_no_repair,stuck,-e 's/^  REGISTER_REPAIR: true;/  REGISTER_REPAIR: false;/')
	$(call model_fail,protocol_no_repair,liveness property "program completes" violated)

model-protocol-reset-ungated: MODEL_THREADS := 1
model-protocol-reset-ungated:
	$(call model_build,vxu_protocol,protocol_reset_ungated,stuck,-e 's/^  RESET_GATING: true;/  RESET_GATING: false;/')
	$(call model_fail,protocol_reset_ungated,invariant "retired operations are completed" failed)

model-protocol-early-release: MODEL_THREADS := 1
model-protocol-early-release:
	$(call model_build,vxu_protocol,protocol_early_release,stuck,-e 's/^  RELEASE_AFTER_REWIND: true;/  RELEASE_AFTER_REWIND: false;/')
	$(call model_fail,protocol_early_release,invariant "operands follow program order" failed)

model-pipeline-newest-at-allocation: MODEL_THREADS := 1
model-pipeline-newest-at-allocation:
	$(call model_build,vxu_pipeline,pipeline_newest_at_allocation,stuttering,-e 's/^  NEWEST_AT_RF: true;/  NEWEST_AT_RF: false;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/')
	$(call model_fail,pipeline_newest_at_allocation,lookup differs from the newest older producer)

model-pipeline-early-dependent: MODEL_THREADS := 1
model-pipeline-early-dependent:
	$(call model_build,vxu_pipeline,pipeline_early_dependent,stuttering,-e 's/^  DEPENDENT_SLACK: 0;/  DEPENDENT_SLACK: 3;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/')
	$(call model_fail,pipeline_early_dependent,read of an unwritten entry)

# Four threads (make model-t4, not part of model because the pass run takes
# about nine minutes)
.PHONY: model-t4 model-pipeline-4t1r model-pipeline-4t1r-newest-at-allocation model-pipeline-4t1r-early-dependent \
  model-pipeline-4t1r-lookup-without-thread

model-t4: model-pipeline-4t1r model-pipeline-4t1r-newest-at-allocation model-pipeline-4t1r-early-dependent \
  model-pipeline-4t1r-lookup-without-thread

model-pipeline-4t1r-newest-at-allocation: MODEL_THREADS := 1
model-pipeline-4t1r-newest-at-allocation:
	$(call model_build,vxu_pipeline,pipeline_4t1r_newest_at_allocation,stuttering,-e 's/^  THREADS: 2;/  THREADS: 4;/' -e 's/^  REGS: 2;/  REGS: 1;/' -e 's/^  NEWEST_AT_RF: true;/  NEWEST_AT_RF: false;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/')
	$(call model_fail,pipeline_4t1r_newest_at_allocation,lookup differs from the newest older producer)

model-pipeline-4t1r-early-dependent: MODEL_THREADS := 1
model-pipeline-4t1r-early-dependent:
	$(call model_build,vxu_pipeline,pipeline_4t1r_early_dependent,stuttering,-e 's/^  THREADS: 2;/  THREADS: 4;/' -e 's/^  REGS: 2;/  REGS: 1;/' -e 's/^  DEPENDENT_SLACK: 0;/  DEPENDENT_SLACK: 3;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/')
	$(call model_fail,pipeline_4t1r_early_dependent,read of an unwritten entry)

# This one edits the lookup itself, so the run fails with no counterexample if
# that line changes.
model-pipeline-4t1r-lookup-without-thread: MODEL_THREADS := 1
model-pipeline-4t1r-lookup-without-thread:
	$(call model_build,vxu_pipeline,pipeline_4t1r_lookup_without_thread,stuttering,-e 's/^  THREADS: 2;/  THREADS: 4;/' -e 's/^  REGS: 2;/  REGS: 1;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/' -e 's/if x != rf.entry & matches(x.*) & wf\[x\].newest then/if x != rf.entry \& wf[x].allocated \& wf[x].has_dst \& wf[x].reg = r \& wf[x].newest then/')
	$(call model_fail,pipeline_4t1r_lookup_without_thread,two entries hit one lookup)

# Not part of model: the lookup still delivers the right data when dependent
# operations issue two cycles earlier than the issue rule allows.
.PHONY: model-pipeline-dependent-margin
model-pipeline-dependent-margin:
	$(call model_build,vxu_pipeline,pipeline_dependent_margin,stuttering,-e 's/^  THREADS: 2;/  THREADS: 1;/' -e 's/^  DEPENDENT_SLACK: 0;/  DEPENDENT_SLACK: 2;/' -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/')
	$(call model_pass,pipeline_dependent_margin)
