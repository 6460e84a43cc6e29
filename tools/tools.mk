# Synthesis, layout, simulation and equivalence commands of the flow

THREADS ?= 8

# sources, read here because the rules below take them as prerequisites; the Makefile reads the
# files, include folders and defines from the configuration's design file
SDC_FILES ?= $(wildcard constraints/*.sdc)
BENCH_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"].get("defines") or []))')
RTL_SIM_OPTIONS = $(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES))
BENCH_SIM_OPTIONS = $(RTL_SIM_OPTIONS) $(addprefix -D,$(BENCH_DEFINES))

SYNTHESIS := gatesyn
LAYOUT := LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_INPUTS := tools/layout_hooks.tcl
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# slow-corner libraries, as the synthesis script reads them
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/$(MACRO).lib

# synthesis
# The workload run's ports, from which synthesis weighs the power of its choices
$(B)/synth/workload.vcd: $(RTL_FILES) $(wildcard rtl/*.vh) tb/vxu_tb.f tb/vxu_tb.sv tb/vxu_model.sv
	mkdir -p $(B)/synth
	$(SIMULATOR) sim --threads 2 --seed 1 $(BENCH_SIM_OPTIONS) -f tb/vxu_tb.f $(RTL_FILES) --top vxu_tb +test=workload +period_ns=$(CLK_PERIOD_NS) \
	  -vcd $@ > $(B)/synth/workload.log 2>&1 || { tail -20 $(B)/synth/workload.log; rm -f $@; exit 1; }
	grep -q '^BENCH PASS' $(B)/synth/workload.log || { rm -f $@; tail -5 $(B)/synth/workload.log; exit 1; }

$(B)/synth/vxu.v: tools/synth.tcl $(RTL_FILES) $(wildcard rtl/*.vh) $(SDC_FILES) $(B)/synth/workload.vcd
	mkdir -p $(B)/synth
	rm -rf $(B)/synth/stages
	SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/synth.tcl $(B)/synth $(SDC_FUNC) $(RTL_FILES) > $(B)/synth/synth.log 2>&1 \
	  || { tail -30 $(B)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(B)/synth/synth.log

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan outputs leave both sides, and scan_en is held low.
EQ_DIR = $(realpath $(B))/place/equivalence
comma := ,
EQ_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(SLOW_LIBS))))
$(B)/place/equivalence/result.txt: $(B)/place/vxu.v $(B)/synth/vxu.v tools/eqcheck_job.yaml $(RTL_FILES) $(wildcard rtl/*.vh)
	rm -rf $(B)/place/equivalence
	mkdir -p $(B)/place/equivalence/in
	$(SYNTHESIS) ref --top $(TOP) $(RTL_SIM_OPTIONS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(B)/place/equivalence/in/ref.found -o $(B)/place/equivalence/in/ref.v $(RTL_FILES) > $(B)/place/equivalence/ref.log 2>&1 \
	  || { tail -20 $(B)/place/equivalence/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(B)/place/vxu.v $(B)/place/equivalence/in/net.v
	cp -r $(B)/synth/stages $(B)/place/equivalence/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@TOP@|$(TOP)|" tools/eqcheck_job.yaml > $(B)/place/equivalence/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status
