# Metal-only changes on released layouts. The change starts from the last released layout, built
# again from its commit and matched to the digests that runs/base.csv records for it (the start), and
# routes a patch of its tie and spare cells on it (the final stage).
#
# Every configuration starts from its layout at the commit that eco/base.txt names: release 1.4.2 of
# both grades, 1.5.1 of vxu_t4 and 1.6 of vxu_c, all four built in one copy in build/base.

BASE_INFO := eco/base.txt
BASE_COMMIT := $(shell sed -n 's/^commit //p' $(BASE_INFO))
BASE_SRC := $(shell sed -n 's/^folder //p' $(BASE_INFO))
START_RELEASE := $(shell sed -n 's/^release $(NAME) //p' $(BASE_INFO))
BASE_B := $(BASE_SRC)/$(B)
ifeq ($(VARIANT),t4)
CHANGE_RELEASE := 1.5.2
REVISION_FROM := 0x01010501
REVISION_TO := 0x01010502
# release 1.5's netlist, in which every REVISION tie drives its own bit
ORIGIN := $(BASE_SRC)/build/base-1.5/$(B)/final/vxu.v
else ifeq ($(VARIANT),c)
CHANGE_RELEASE := 1.6.1
REVISION_FROM := 0x02010600
REVISION_TO := 0x02010601
ORIGIN := $(BASE_SRC)/$(B)/final/vxu.v
else
CHANGE_RELEASE := 1.4.3
REVISION_FROM := 0x00010402
REVISION_TO := 0x00010403
# release 1.4's netlist
ORIGIN := $(BASE_SRC)/build/base/$(B)/final/vxu.v
endif
START := $(B)/start
METAL := $(B)/metal
PATCH := eco/inject_$(NAME).patch
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The router may move other nets to make room for the patch's nets; their pins stay and their
# number is bounded: release 1.4.1 moved 132 nets for the 88 that its patch touched, so 40 leaves room
# for a patch of a few nets.
MOVED_BOUND := 40

.PHONY: base start start-check inject-patch

base: $(BASE_B)/final/vxu.gds

# The release's own files, from the history of this checkout; all four configurations build in one
# copy. Its flow builds its own bases from the same history, so git is pointed at this checkout's,
# and it locks them in its build folder, which must exist before its first rule runs.
GIT_HISTORY := $(shell git rev-parse --absolute-git-dir 2>/dev/null)
$(BASE_SRC)/Makefile: $(BASE_INFO)
	@test -n "$(GIT_HISTORY)" || { echo "base: FAIL, this checkout has no git history"; exit 1; }
	mkdir -p build
	flock build/.base.lock sh -c 'if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	  echo $(BASE_COMMIT) > $(BASE_SRC)/.commit; fi'
	test -f $@ && touch $@

$(BASE_B)/final/vxu.gds $(BASE_B)/final/vxu.def $(BASE_B)/final/vxu.odb $(BASE_B)/final/vxu.v &: $(BASE_SRC)/Makefile
	mkdir -p $(B) $(BASE_SRC)/build
	GIT_DIR=$(GIT_HISTORY) $(MAKE) -C $(BASE_SRC) --no-print-directory GRADE=$(GRADE) VARIANT=$(VARIANT) THREADS=$(THREADS) \
	  final > $(B)/base.log 2>&1 || { tail -30 $(B)/base.log; exit 1; }

# a layout against the digests that runs/base.csv records for its configuration and release:
# $(1) folder, $(2) release
define digest_match
	@def=$$(sha256sum < $(1)/vxu.def | cut -d' ' -f1); gds=$$(sha256sum < $(1)/vxu.gds | cut -d' ' -f1); \
	row=$$(grep "^$(NAME),$(2)," runs/base.csv); \
	if [ -z "$$row" ] || [ $$(echo "$$row" | wc -l) -ne 1 ]; then echo "$@: FAIL, no single digest row of $(NAME) at release $(2) in runs/base.csv"; exit 1; fi; \
	if [ "$$(echo $$row | cut -d, -f4,5)" != "$$def,$$gds" ]; then \
	  echo "$@: FAIL, the rebuilt layout of $(NAME) is not release $(2)'s: DEF $$def, GDS $$gds"; exit 1; fi; \
	echo "$@: $(NAME) in $(1) is release $(2) (recorded at $$(echo $$row | cut -d, -f3 | cut -c1-7)): DEF $$def, GDS $$gds"
endef

start: $(START)/vxu.gds start-check

$(START)/vxu.gds $(START)/vxu.def $(START)/vxu.odb $(START)/vxu.v $(START)/scan_chains.txt &: $(BASE_B)/final/vxu.gds
	mkdir -p $(START)
	cp $(BASE_B)/final/vxu.gds $(BASE_B)/final/vxu.def $(BASE_B)/final/vxu.odb $(BASE_B)/final/vxu.v $(START)/
	cp $(BASE_B)/eco/scan_chains.txt $(START)/scan_chains.txt

start-check: $(START)/vxu.gds
	$(call digest_match,$(START),$(START_RELEASE))

# The committed patch must be what its generator makes of the start.
inject-patch: $(START)/vxu.gds eco/inject_patch.py eco/revision_patch.py eco/clear_patch.py
	mkdir -p $(METAL)
	python3 eco/inject_patch.py --netlist $(START)/vxu.v --def $(START)/vxu.def --chains $(START)/scan_chains.txt \
	  --origin $(ORIGIN) --liberty $(LIBERTY_DIR) --from $(REVISION_FROM) --to $(REVISION_TO) \
	  --release $(CHANGE_RELEASE) --out $(METAL)/inject.patch
	cmp $(METAL)/inject.patch $(PATCH) || { echo "inject-patch: FAIL, $(PATCH) is not the generator's"; exit 1; }

$(B)/final/vxu.gds $(B)/final/vxu.def $(B)/final/vxu.odb $(B)/final/vxu.v $(B)/eco/scan_chains.txt &: $(START)/vxu.gds $(PATCH) \
    flow/metal_eco.tcl flow/chains.tcl flow/final_gds.py flow/layer_diff.py $(STAGE_INPUTS)
	$(MAKE) --no-print-directory start-check inject-patch
	mkdir -p $(B)/final $(B)/eco $(B)/flow $(METAL)
	eco_base=$(START)/vxu.odb eco_patch=$(PATCH) eco_out=$(METAL) $(LAYOUT) flow/metal_eco.tcl > $(B)/flow/14_metal.log 2>&1 \
	  || { tail -30 $(B)/flow/14_metal.log; exit 1; }
	grep '^metal_eco:' $(B)/flow/14_metal.log
	cp $(METAL)/vxu.def $(METAL)/vxu.odb $(METAL)/vxu.v $(B)/final/
	cp $(METAL)/scan_chains.txt $(B)/eco/scan_chains.txt
	$(layer_diff)
	$(MERGE_GDS) -rd def_file=$(B)/final/vxu.def -rd gds_file=$(B)/final/vxu.gds -r flow/final_gds.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	tail -3 $(B)/final/gds.log

# wires and vias of the final layout against the start's, by layer and net, with the rules of a
# change of signal routes alone; and the same comparison seen to refuse damaged copies of the final DEF
.PHONY: layer-diff layer-diff-selftest
define layer_diff
	python3 flow/layer_diff.py $(START)/vxu.def $(B)/final/vxu.def --touched $(PATCH) --supply-kept \
	  --moved-bound $(MOVED_BOUND) --moved $(METAL)/nets_moved.txt --nets $(METAL)/nets_rerouted.txt \
	  > $(METAL)/layers.txt || { cat $(METAL)/layers.txt; exit 1; }
	cat $(METAL)/layers.txt
endef

layer-diff: $(B)/final/vxu.gds flow/layer_diff.py
	$(layer_diff)

layer-diff-selftest: $(B)/final/vxu.gds flow/layer_diff.py flow/layer_diff_selftest.sh
	flow/layer_diff_selftest.sh $(START)/vxu.def $(B)/final/vxu.def $(PATCH) $(MOVED_BOUND) $(METAL)/layer_diff_selftest --supply-kept

# The floorplan check's chain trace on the final layout, against the chain trace of its last
# stage; and seen to refuse a chain that skips the spare flip-flop which it holds.
.PHONY: check-chains check-chains-selftest
CHAINS_CHECK = floorplan_def=$(B)/final/vxu.def floorplan_chains=$(B)/eco/scan_chains.txt floorplan_only=scan \
  openroad -no_splash -exit checks/check_floorplan.tcl
check-chains: $(B)/final/vxu.gds
	$(CHAINS_CHECK)

check-chains-selftest: $(B)/final/vxu.gds
	@for case in $(wildcard tests/cases/chains_*.tcl); do \
	  floorplan_damage=$$case $(CHAINS_CHECK) > $(METAL)/chains_selftest.log 2>&1; \
	  if grep -q '^damage: none' $(METAL)/chains_selftest.log; then \
	    echo "$$case: not applicable, $$(grep -m1 '^damage: none' $(METAL)/chains_selftest.log)"; \
	  elif grep -q "^FAIL $$(sed -n 's/^# expect: //p' $$case):" $(METAL)/chains_selftest.log; then \
	    echo "$$case: refused: $$(grep -m1 '^FAIL' $(METAL)/chains_selftest.log)"; \
	  else \
	    echo "$$case: not refused"; tail -5 $(METAL)/chains_selftest.log; exit 1; \
	  fi; \
	done

# The new abstract's outline and pins, the supply straps on M9 among them, against an abstract of
# the start; the frozen check's pins leave the supply ports out. Each damaged copy of the new
# abstract must be refused.
.PHONY: compare-abstract compare-abstract-selftest
compare-abstract: $(B)/views/$(TOP).lef $(START)/$(TOP).lef flow/lef_compare.py
	python3 flow/lef_compare.py $(START)/$(TOP).lef $(B)/views/$(TOP).lef
	@if cmp -s $(START)/$(TOP).lef $(B)/views/$(TOP).lef; then echo "compare-abstract: the abstract is the start's, byte for byte"; \
	  else echo "compare-abstract: the abstract differs from the start's outside the outline and pins"; fi

$(START)/$(TOP).lef: $(START)/vxu.gds flow/views.tcl
	view_kind=abstract view_db=$(START)/vxu.odb view_lef=$@ $(LAYOUT) flow/views.tcl > $(START)/abstract.log 2>&1 \
	  || { tail -20 $(START)/abstract.log; exit 1; }

ABSTRACT_CASES := $(wildcard tests/cases/abstract_*.sed)
compare-abstract-selftest: $(B)/views/$(TOP).lef $(START)/$(TOP).lef flow/lef_compare.py
	@test -n "$(ABSTRACT_CASES)" || { echo "compare-abstract-selftest: no cases"; exit 1; }
	@for case in $(ABSTRACT_CASES); do \
	  sed -f $$case $(B)/views/$(TOP).lef > $(METAL)/damaged.lef; \
	  if cmp -s $(B)/views/$(TOP).lef $(METAL)/damaged.lef; then echo "$$case: left the abstract as it was"; exit 1; fi; \
	  if python3 flow/lef_compare.py $(START)/$(TOP).lef $(METAL)/damaged.lef > $(METAL)/damaged.log 2>&1; then \
	    echo "$$case: not refused"; cat $(METAL)/damaged.log; exit 1; \
	  fi; \
	  echo "$$case: refused: $$(grep -m1 FAIL $(METAL)/damaged.log)"; \
	done

# a picture of the changed layout
.PHONY: picture-final
picture-final: $(B)/final/vxu.gds
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/final/vxu.def picture_png=doc/images/$(NAME)_final.png \
	  openroad -no_splash -exit flow/picture.tcl
