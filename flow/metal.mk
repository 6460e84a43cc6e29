# Metal-only change on a released base: the base is built again from its release commit in
# build/base, must match its recorded digests, and the committed patch rewires its spare and tie
# cells. The result takes the place of the layout flow's final stage.

BASE_COMMIT := $(shell sed -n 's/^commit //p' eco/base.txt)
BASE_RELEASE := $(shell sed -n 's/^release //p' eco/base.txt)
BASE_SRC := build/base
BASE_B := $(BASE_SRC)/$(B)
PATCH := eco/clear_$(NAME).patch
METAL := $(B)/metal

.PHONY: base base-check patch-check

base: $(BASE_B)/final/vxu.gds base-check

# The release's own files, from the history of this checkout; both grades build in one copy.
$(BASE_SRC)/Makefile: eco/base.txt
	flock build/.base.lock sh -c 'if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	  echo $(BASE_COMMIT) > $(BASE_SRC)/.commit; fi'
	test -f $@

$(BASE_B)/final/vxu.gds $(BASE_B)/final/vxu.def $(BASE_B)/final/vxu.odb $(BASE_B)/final/vxu.v &: $(BASE_SRC)/Makefile
	mkdir -p $(B)
	$(MAKE) -C $(BASE_SRC) --no-print-directory GRADE=$(GRADE) THREADS=$(THREADS) final > $(B)/base.log 2>&1 \
	  || { tail -30 $(B)/base.log; exit 1; }

# the rebuilt base against the digests recorded at its release
base-check: $(BASE_B)/final/vxu.gds
	@def=$$(sha256sum < $(BASE_B)/final/vxu.def | cut -d' ' -f1); gds=$$(sha256sum < $(BASE_B)/final/vxu.gds | cut -d' ' -f1); \
	row=$$(grep "^$(NAME),$(BASE_RELEASE),$(BASE_COMMIT)," runs/base.csv); \
	if [ -z "$$row" ]; then echo "base-check: FAIL, no digest of $(NAME) at release $(BASE_RELEASE) in runs/base.csv"; exit 1; fi; \
	if [ "$$row" != "$(NAME),$(BASE_RELEASE),$(BASE_COMMIT),$$def,$$gds" ]; then \
	  echo "base-check: FAIL, the rebuilt base of $(NAME) is not release $(BASE_RELEASE)'s: DEF $$def, GDS $$gds"; exit 1; fi; \
	echo "base-check: $(NAME) base is release $(BASE_RELEASE) ($(BASE_COMMIT)): DEF $$def, GDS $$gds"

# The committed patch must be what its generator makes of the released base.
patch-check: $(BASE_B)/final/vxu.def eco/clear_patch.py $(PATCH)
	mkdir -p $(METAL)
	python3 eco/clear_patch.py --netlist $(BASE_B)/final/vxu.v --def $(BASE_B)/final/vxu.def --grade $(NAME) --out $(METAL)/clear.patch
	cmp $(METAL)/clear.patch $(PATCH) || { echo "patch-check: FAIL, $(PATCH) is not the generator's"; exit 1; }

$(B)/final/vxu.gds $(B)/final/vxu.def $(B)/final/vxu.odb $(B)/final/vxu.v &: $(BASE_B)/final/vxu.gds $(PATCH) flow/metal_eco.tcl \
    flow/final_gds.py flow/layer_diff.py $(STAGE_INPUTS)
	$(MAKE) --no-print-directory base-check patch-check
	mkdir -p $(B)/final $(B)/eco $(B)/flow
	eco_base=$(BASE_B)/final/vxu.odb eco_patch=$(PATCH) eco_out=$(METAL) $(LAYOUT) flow/metal_eco.tcl > $(B)/flow/13_metal.log 2>&1 \
	  || { tail -30 $(B)/flow/13_metal.log; exit 1; }
	grep '^metal_eco:' $(B)/flow/13_metal.log
	cp $(METAL)/vxu.def $(METAL)/vxu.odb $(METAL)/vxu.v $(B)/final/
	cp $(BASE_B)/eco/scan_chains.txt $(B)/eco/scan_chains.txt
	python3 flow/layer_diff.py $(BASE_B)/final/vxu.def $(B)/final/vxu.def --nets $(METAL)/nets_rerouted.txt | tee $(METAL)/layers.txt
	$(MERGE_GDS) -rd def_file=$(B)/final/vxu.def -rd gds_file=$(B)/final/vxu.gds -r flow/final_gds.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	tail -3 $(B)/final/gds.log
