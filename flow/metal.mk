# Metal-only changes on released layouts. The change starts from a released layout built again and
# matched to its recorded digests (the start), replaces the supply mesh on it (the mesh stage), and
# routes a patch of its tie and spare cells on that (the final stage).
#
# Both grades start from release 1.4.1: release 1.4's base built from its commit in build/base,
# with release 1.4.1's patch of spare cells. vxu_t4 starts from release 1.5, built from its commit
# in build/base-1.5.

ifeq ($(VARIANT),t4)
BASE_INFO := eco/base_t4.txt
START_RELEASE := 1.5
CHANGE_RELEASE := 1.5.1
REVISION_FROM := 0x01010500
REVISION_TO := 0x01010501
CLEAR_CHAIN :=
START_WORST := 1.02,29.1
else
BASE_INFO := eco/base.txt
START_RELEASE := 1.4.1
CHANGE_RELEASE := 1.4.2
REVISION_FROM := 0x00010401
REVISION_TO := 0x00010402
# the APB clock's chain
CLEAR_CHAIN := 8
# the worst alignment of release 1.6's 1 um ranking on the start
START_WORST := 1.02,34
endif
BASE_COMMIT := $(shell sed -n 's/^commit //p' $(BASE_INFO))
BASE_RELEASE := $(shell sed -n 's/^release //p' $(BASE_INFO))
BASE_SRC := $(shell sed -n 's/^folder //p' $(BASE_INFO))
BASE_B := $(BASE_SRC)/$(B)
START := $(B)/start
MESH := $(B)/mesh
METAL := $(B)/metal
CLEAR_PATCH := eco/clear_$(NAME).patch
REVISION_PATCH := eco/revision_$(NAME).patch
# The router may move other nets to make room for the patch's nets; their pins stay and their
# number is bounded: release 1.4.1 moved 132 nets for the 88 that its patch touched, so 40 leaves room
# for a patch of a few nets.
MOVED_BOUND := 40
# columns that take denser M6 and M7 straps over their macros
MESH_DENSE_COLUMNS := u_copy_c

.PHONY: base base-check start start-check patch-check mesh mesh-rank revision-patch

base: $(BASE_B)/final/vxu.gds base-check

# The release's own files, from the history of this checkout; both grades build in one copy.
$(BASE_SRC)/Makefile: $(BASE_INFO)
	flock build/.base.lock sh -c 'if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	  echo $(BASE_COMMIT) > $(BASE_SRC)/.commit; fi'
	test -f $@

$(BASE_B)/final/vxu.gds $(BASE_B)/final/vxu.def $(BASE_B)/final/vxu.odb $(BASE_B)/final/vxu.v &: $(BASE_SRC)/Makefile
	mkdir -p $(B)
	$(MAKE) -C $(BASE_SRC) --no-print-directory GRADE=$(GRADE) VARIANT=$(VARIANT) THREADS=$(THREADS) final > $(B)/base.log 2>&1 \
	  || { tail -30 $(B)/base.log; exit 1; }

# a layout against the digests that runs/base.csv records for it: $(1) folder, $(2) release, $(3) commit
define digest_match
	@def=$$(sha256sum < $(1)/vxu.def | cut -d' ' -f1); gds=$$(sha256sum < $(1)/vxu.gds | cut -d' ' -f1); \
	row=$$(grep "^$(NAME),$(2),$(3)," runs/base.csv); \
	if [ -z "$$row" ]; then echo "$@: FAIL, no digest of $(NAME) at release $(2) in runs/base.csv"; exit 1; fi; \
	if [ "$$row" != "$(NAME),$(2),$(3),$$def,$$gds" ]; then \
	  echo "$@: FAIL, the rebuilt layout of $(NAME) is not release $(2)'s: DEF $$def, GDS $$gds"; exit 1; fi; \
	echo "$@: $(NAME) in $(1) is release $(2) ($(3)): DEF $$def, GDS $$gds"
endef

base-check: $(BASE_B)/final/vxu.gds
	$(call digest_match,$(BASE_B)/final,$(BASE_RELEASE),$(BASE_COMMIT))

start: $(START)/vxu.gds start-check

ifeq ($(VARIANT),t4)
$(START)/vxu.gds $(START)/vxu.def $(START)/vxu.odb $(START)/vxu.v $(START)/scan_chains.txt &: $(BASE_B)/final/vxu.gds
	$(MAKE) --no-print-directory base-check
	mkdir -p $(START)
	cp $(BASE_B)/final/vxu.gds $(BASE_B)/final/vxu.def $(BASE_B)/final/vxu.odb $(BASE_B)/final/vxu.v $(START)/
	cp $(BASE_B)/eco/scan_chains.txt $(START)/scan_chains.txt

START_COMMIT := $(BASE_COMMIT)
else
# The committed patch of release 1.4.1 must be what its generator makes of the released base.
patch-check: $(BASE_B)/final/vxu.def eco/clear_patch.py $(CLEAR_PATCH)
	mkdir -p $(START)
	python3 eco/clear_patch.py --netlist $(BASE_B)/final/vxu.v --def $(BASE_B)/final/vxu.def --grade $(NAME) --out $(START)/clear.patch
	cmp $(START)/clear.patch $(CLEAR_PATCH) || { echo "patch-check: FAIL, $(CLEAR_PATCH) is not the generator's"; exit 1; }

$(START)/vxu.gds $(START)/vxu.def $(START)/vxu.odb $(START)/vxu.v $(START)/scan_chains.txt &: $(BASE_B)/final/vxu.gds \
    $(CLEAR_PATCH) flow/metal_eco.tcl flow/final_gds.py $(STAGE_INPUTS)
	$(MAKE) --no-print-directory base-check patch-check
	mkdir -p $(START)/eco $(B)/flow
	eco_base=$(BASE_B)/final/vxu.odb eco_patch=$(CLEAR_PATCH) eco_out=$(START)/eco $(LAYOUT) flow/metal_eco.tcl > $(B)/flow/13_start.log 2>&1 \
	  || { tail -30 $(B)/flow/13_start.log; exit 1; }
	grep '^metal_eco:' $(B)/flow/13_start.log
	cp $(START)/eco/vxu.def $(START)/eco/vxu.odb $(START)/eco/vxu.v $(START)/
	cp $(BASE_B)/eco/scan_chains.txt $(START)/scan_chains.txt
	$(MERGE_GDS) -rd def_file=$(START)/vxu.def -rd gds_file=$(START)/vxu.gds -r flow/final_gds.py > $(START)/gds.log 2>&1 || { tail -20 $(START)/gds.log; exit 1; }
	tail -3 $(START)/gds.log

# release 1.4.1's commit
START_COMMIT := $(shell sed -n 's/^start_commit //p' $(BASE_INFO))
endif

start-check: $(START)/vxu.gds
	$(call digest_match,$(START),$(START_RELEASE),$(START_COMMIT))

# the supply mesh, on the start with no signal wire moved
mesh: $(MESH)/vxu.def

$(MESH)/vxu.def $(MESH)/vxu.odb $(MESH)/vxu.v &: $(START)/vxu.gds flow/mesh_plan.py flow/mesh_eco.tcl $(STAGE_INPUTS)
	$(MAKE) --no-print-directory start-check
	mkdir -p $(MESH) $(B)/flow
	python3 flow/mesh_plan.py $(START)/vxu.def $(MESH)/plan.txt --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --dense-column ,$(MESH_DENSE_COLUMNS)) --report $(MESH)/plan_report.txt
	mesh_base=$(START)/vxu.odb mesh_plan=$(MESH)/plan.txt mesh_out=$(MESH) $(LAYOUT) flow/mesh_eco.tcl > $(B)/flow/13_mesh.log 2>&1 \
	  || { tail -30 $(B)/flow/13_mesh.log; exit 1; }
	grep '^mesh_eco:' $(B)/flow/13_mesh.log

# the drop on the mesh stage before the signal change is routed: the 10 um ranking, its edge
# shifts and the 1 um ranking, then the sign-off command's checks at the worst alignments
mesh-rank: $(MESH)/vxu.def
	$(MAKE) --no-print-directory IR_STAGE=mesh ir-trial ir-fine-trial

# The committed patch must be what its generator makes of the start.
revision-patch: $(START)/vxu.def $(BASE_B)/final/vxu.v eco/revision_patch.py eco/clear_patch.py
	mkdir -p $(METAL)
	python3 eco/revision_patch.py --netlist $(START)/vxu.v --def $(START)/vxu.def --chains $(START)/scan_chains.txt \
	  --origin $(BASE_B)/final/vxu.v --from $(REVISION_FROM) --to $(REVISION_TO) $(if $(CLEAR_CHAIN),--clear-chain $(CLEAR_CHAIN)) \
	  --release $(CHANGE_RELEASE) --out $(METAL)/revision.patch
	cmp $(METAL)/revision.patch $(REVISION_PATCH) || { echo "revision-patch: FAIL, $(REVISION_PATCH) is not the generator's"; exit 1; }

$(B)/final/vxu.gds $(B)/final/vxu.def $(B)/final/vxu.odb $(B)/final/vxu.v $(B)/eco/scan_chains.txt &: $(MESH)/vxu.odb $(REVISION_PATCH) \
    flow/metal_eco.tcl flow/chains.tcl flow/final_gds.py flow/layer_diff.py $(STAGE_INPUTS)
	$(MAKE) --no-print-directory revision-patch
	mkdir -p $(B)/final $(B)/eco $(B)/flow $(METAL)
	eco_base=$(MESH)/vxu.odb eco_patch=$(REVISION_PATCH) eco_out=$(METAL) $(LAYOUT) flow/metal_eco.tcl > $(B)/flow/14_metal.log 2>&1 \
	  || { tail -30 $(B)/flow/14_metal.log; exit 1; }
	grep '^metal_eco:' $(B)/flow/14_metal.log
	cp $(METAL)/vxu.def $(METAL)/vxu.odb $(METAL)/vxu.v $(B)/final/
	cp $(METAL)/scan_chains.txt $(B)/eco/scan_chains.txt
	$(layer_diff)
	$(MERGE_GDS) -rd def_file=$(B)/final/vxu.def -rd gds_file=$(B)/final/vxu.gds -r flow/final_gds.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	tail -3 $(B)/final/gds.log

# wires and vias of the final layout against the start's, by layer and net, with the rules of a
# supply mesh change; and the same comparison seen to refuse damaged copies of the final DEF
.PHONY: layer-diff layer-diff-selftest
define layer_diff
	python3 flow/layer_diff.py $(START)/vxu.def $(B)/final/vxu.def --touched $(REVISION_PATCH) \
	  --moved-bound $(MOVED_BOUND) --moved $(METAL)/nets_moved.txt --nets $(METAL)/nets_rerouted.txt \
	  > $(METAL)/layers.txt || { cat $(METAL)/layers.txt; exit 1; }
	cat $(METAL)/layers.txt
endef

layer-diff: $(B)/final/vxu.gds flow/layer_diff.py
	$(layer_diff)

layer-diff-selftest: $(B)/final/vxu.gds flow/layer_diff.py flow/layer_diff_selftest.sh
	flow/layer_diff_selftest.sh $(START)/vxu.def $(B)/final/vxu.def $(REVISION_PATCH) $(MOVED_BOUND) $(METAL)/layer_diff_selftest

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

# pictures of the changed layout, and of its supply straps on M5 to M8 over copies B and C
.PHONY: picture-final picture-mesh
picture-final: $(B)/final/vxu.gds
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/final/vxu.def picture_png=doc/images/$(NAME)_final.png \
	  openroad -no_splash -exit flow/picture.tcl

picture-mesh: $(B)/final/vxu.gds
	for layout in start final; do \
	  QT_QPA_PLATFORM=offscreen picture_def=$(B)/$$layout/vxu.def picture_png=runs/images/$(NAME)_mesh_$$layout.png \
	    openroad -no_splash -exit flow/picture_mesh.tcl > $(METAL)/picture_$$layout.log 2>&1 || exit 1; \
	done

# Drop maps of both rails on the start and on the mesh stage, with the mesh stage's instance power
# for both so that only the grid differs: at the worst alignment of the mesh stage's 1 um ranking,
# and at the start's worst of release 1.6's 1 um ranking (START_WORST)
.PHONY: ir-maps
ir-maps: $(MESH)/vxu.def
	@set -- $$(head -1 $(B)/reports/ir-mesh/ir_fine/alignments.txt); \
	test -n "$$2" || { echo "ir-maps: FAIL, no ranking of the mesh stage (make mesh-rank)"; exit 1; }; \
	for shift in $$1,$$2 $(START_WORST); do \
	  for layout in start mesh; do \
	    folder=$(METAL)/ir_map_$${layout}_$$shift; rm -rf $$folder; \
	    python3 flow/ir_rank.py --solver "$(IR_SOLVER)" --def $(B)/$$layout/vxu.def --power $(B)/signoff/ir-mesh/power/instances.tsv \
	      --out $$folder --shifts $$shift --jobs 2 > $$folder.log || exit 1; \
	    for net in VDD VSS; do \
	      echo "$$layout $$net ($$shift): $$(python3 flow/ir_map.py $$folder/$${net}_$$(echo $$shift | tr , _)/voltage.csv \
	        runs/images/$(NAME)_ir_$${layout}_$${net}_$$(echo $$shift | tr , _).png \
	        --sources $$folder/$${net}_$$(echo $$shift | tr , _)/sources.txt)" || exit 1; \
	    done; \
	  done; \
	done
