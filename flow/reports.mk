# Hand-off reports on the final layout

.PHONY: read-ports picture-units ir-rank ir-alignments breakdown hold-cells grade-paths

# workload power, cell area and hold cells by class, on the final layout and its sign-off power
breakdown: $(B)/reports/breakdown.rst

$(B)/reports/breakdown.rst: $(B)/final/vxu.v $(B)/final/vxu.def $(SO)/power/instances.tsv flow/breakdown.py
	mkdir -p $(B)/reports
	python3 flow/breakdown.py --netlist $(B)/final/vxu.v --def $(B)/final/vxu.def --power-dir $(SO)/power \
	  --activity $(SO)/activity/activity.tcl --out $@ > $(B)/reports/breakdown.log \
	  || { cat $(B)/reports/breakdown.log; exit 1; }
	sed -n '/^Power by class/,/^The classes sum/p' $@

# Release 1.2 and the 1.1 GHz grade hold at most half of release 1.1's 2,108 hold cells, counted by the same script.
MAX_HOLD_CELLS := 1054
hold-cells: $(B)/final/vxu.v $(B)/final/vxu.def flow/breakdown.py
	mkdir -p $(B)/reports
	python3 flow/breakdown.py --netlist $(B)/final/vxu.v --def $(B)/final/vxu.def \
	  --max-hold-cells $(MAX_HOLD_CELLS) > $(B)/reports/hold_cells.txt || { tail -3 $(B)/reports/hold_cells.txt; exit 1; }
	sed -n '/^Hold cells by cause/,/^all /p;/^breakdown:/p' $(B)/reports/hold_cells.txt

SIGNOFF_PARASITICS := $(SO)/parasitics

# working-file read ports at the slow corner, on the sign-off command's extraction
# OpenROAD times as the sign-off command does. The router's own timer read the block's worst path
# 3.7 ps worse on the same parasitics, so it is not used here.
read-ports: $(B)/reports/read_ports.txt

$(B)/reports/read_ports.txt: $(B)/final/vxu.def $(SIGNOFF_PARASITICS)/SS.spef flow/read_ports.tcl $(STAGE_INPUTS)
	mkdir -p $(B)/reports
	rm -f $@
	read_ports_def=$(B)/final/vxu.def read_ports_spef=$(SIGNOFF_PARASITICS)/SS.spef read_ports_file=$@ \
	  openroad -threads $(THREADS) -no_splash -exit flow/read_ports.tcl > $(B)/reports/read_ports.log 2>&1 \
	  || { tail -20 $(B)/reports/read_ports.log; exit 1; }
	sed -n '/^from the entry storage/,/^port 1 /p' $@ | sed '$$d'

# slack at the SRAM pins by group (setup at SS, hold at FF) and the macros' clock arrival against
# the registers', on the sign-off command's extraction
.PHONY: sram-paths
sram-paths: $(B)/reports/sram_paths.tsv

$(B)/reports/sram_paths.tsv: $(B)/final/vxu.def $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef flow/sram_paths.tcl $(STAGE_INPUTS)
	mkdir -p $(B)/reports
	rm -f $@
	for corner in slow fast; do \
	  spef=$(SIGNOFF_PARASITICS)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  sram_paths_corner=$$corner sram_paths_def=$(B)/final/vxu.def sram_paths_spef=$$spef \
	    sram_paths_file=$(B)/reports/sram_paths_$$corner.tsv \
	    openroad -threads $(THREADS) -no_splash -exit flow/sram_paths.tcl > $(B)/reports/sram_paths_$$corner.log 2>&1 \
	    || { tail -20 $(B)/reports/sram_paths_$$corner.log; exit 1; }; \
	done
	{ cat $(B)/reports/sram_paths_slow.tsv; tail -n +2 $(B)/reports/sram_paths_fast.tsv; } > $@
	cat $@

# cells coloured by unit, for the README
# The window runs offscreen and has no -exit, so a session that hangs is ended after ten minutes,
# and its exit status says nothing: the log and the image decide.
picture-units: $(B)/final/vxu.def flow/picture_units.tcl
	mkdir -p $(B)/reports
	rm -f $(B)/reports/units.png
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/final/vxu.def picture_png=$(B)/reports/units.png \
	  timeout 600 openroad -gui -no_splash flow/picture_units.tcl > $(B)/reports/picture_units.log 2>&1 \
	  || { tail -20 $(B)/reports/picture_units.log; exit 1; }
	grep '^picture_units:' $(B)/reports/picture_units.log
	grep -q '^picture_units: wrote' $(B)/reports/picture_units.log && test -s $(B)/reports/units.png
	cp $(B)/reports/units.png doc/images/$(PICTURE_PREFIX)units.png

# IR drop wherever the bumps fall on the block
# The ranking solves each rail with both bump grids moved in 10 um steps over a pitch, with the
# instance power of the sign-off run. The sign-off command then runs its power and IR checks at the
# two worst alignments other than the signed-off one, and at each rail's worst if those leave it
# out, each run in a folder of its own.
# A trial layout (IR_TRIAL=1, make ir-trial) needs no whole sign-off run: the sign-off command's
# power and IR checks at the signed-off alignment give the instance power, and the ranking and the
# runs at the worst alignments follow from it. The sign-off command extracts routed wires, so the
# stage (IR_STAGE) must be routed.
IR_SOLVER := openroad -threads 1 -no_splash -exit
IR_STAGE ?= final
IR_DEF := $(B)/$(IR_STAGE)/vxu.def
ifeq ($(IR_TRIAL),)
IR_POWER := $(SO)/power/instances.tsv
IR_REPORTS := $(B)/reports
IR_BUMPS := $(B)/bumps
IR_RUNS := $(B)/signoff/bumps
else
IR_POWER := $(B)/signoff/ir-$(IR_STAGE)/power/instances.tsv
IR_REPORTS := $(B)/reports/ir-$(IR_STAGE)
IR_BUMPS := $(IR_REPORTS)/bumps
IR_RUNS := $(B)/signoff/bumps-$(IR_STAGE)
endif
IR_RANKING := $(IR_REPORTS)/ir_rank/ranking.tsv

.PHONY: ir-trial
ir-trial:
	$(MAKE) --no-print-directory IR_TRIAL=1 ir-alignments

$(B)/signoff/ir-$(IR_STAGE)/power/instances.tsv: $(IR_DEF) flow/bumps.py
	mkdir -p $(IR_REPORTS)/bumps
	python3 flow/bumps.py $(IR_DEF) $(IR_REPORTS)/bumps/vxu-0-0.power.toml
	$(SIGNOFF) run signoff/$(NAME)-bumps.toml -D bumps=$(IR_REPORTS)/bumps/vxu-0-0.power.toml -D layout=$(B)/$(IR_STAGE) \
	  --only power,ir -v --out $(B)/signoff/ir-$(IR_STAGE) -j 4 > $(IR_REPORTS)/bumps/vxu-0-0.log 2>&1 \
	  || { tail -5 $(IR_REPORTS)/bumps/vxu-0-0.log; exit 1; }
	grep -E '^[A-Z]+ +(power|ir) |drop/|^SIGNOFF' $(IR_REPORTS)/bumps/vxu-0-0.log

ir-rank: $(IR_RANKING)

$(IR_RANKING): $(IR_DEF) $(IR_POWER) flow/ir_rank.py flow/ir_rank.tcl flow/bumps.py
	rm -rf $(IR_REPORTS)/ir_rank
	python3 flow/ir_rank.py --solver "$(IR_SOLVER)" --def $(IR_DEF) \
	  --power $(IR_POWER) --out $(IR_REPORTS)/ir_rank --jobs $(JOBS)
	cat $(IR_REPORTS)/ir_rank/alignments.txt

# the sign-off command's power and IR checks at each alignment of a file, each run in a folder of
# its own: $(1) alignments file, $(2) folder of the bump files and logs, $(3) prefix of the run folders
define alignment_runs
	@rm -rf $(2)/vxu-[1-9]* $(2)/vxu-0-[1-9]* $(2)/vxu-0.[0-9]*; mkdir -p $(2); jobs=; \
	alignments=$$(tr ' ' , < $(1)); \
	test -n "$$alignments" || { echo "$@: no alignment in $(1)"; exit 1; }; \
	for alignment in $$alignments; do \
	  set -- $$(echo $$alignment | tr , ' '); \
	  python3 flow/bumps.py --shift $$1 $$2 $(IR_DEF) $(2)/vxu-$$1-$$2.power.toml || exit 1; \
	  $(SIGNOFF) run signoff/$(NAME)-bumps.toml -D bumps=$(2)/vxu-$$1-$$2.power.toml -D layout=$(B)/$(IR_STAGE) \
	    --only power,ir -v --out $(3)-$$1-$$2 -j 4 > $(2)/vxu-$$1-$$2.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for alignment in $$alignments; do \
	  set -- $$(echo $$alignment | tr , ' '); \
	  echo "bumps moved by $$1 um in x and $$2 um in y:"; grep -E '^[A-Z]+ +(power|ir) |drop/|^SIGNOFF' $(2)/vxu-$$1-$$2.log \
	    || { tail -5 $(2)/vxu-$$1-$$2.log; status=1; }; \
	done; \
	exit $$status
endef

ir-alignments: $(IR_RANKING)
	$(call alignment_runs,$(IR_REPORTS)/ir_rank/alignments.txt,$(IR_BUMPS),$(IR_RUNS))

# The finer ranking: 1 um steps in x and y within 5 um of each of the three worst alignments of the
# 10 um ranking, for the passage of a pad over a single strap between two steps; the sign-off
# command's checks then run at the worst shift found, and at each rail's worst if that differs.
IR_FINE := $(IR_REPORTS)/ir_fine/ranking.tsv
.PHONY: ir-fine ir-fine-trial
ir-fine: $(IR_FINE)
	$(call alignment_runs,$(IR_REPORTS)/ir_fine/alignments.txt,$(IR_BUMPS)/fine,$(IR_RUNS)-fine)

ir-fine-trial:
	$(MAKE) --no-print-directory IR_TRIAL=1 ir-fine

$(IR_FINE): $(IR_RANKING) flow/ir_rank.py flow/ir_rank.tcl flow/bumps.py
	rm -rf $(IR_REPORTS)/ir_fine
	python3 flow/ir_rank.py --solver "$(IR_SOLVER)" --def $(IR_DEF) --power $(IR_POWER) \
	  --out $(IR_REPORTS)/ir_fine --jobs $(JOBS) --around $(IR_RANKING) --count 3 --radius 5 --fine-step 1
	cat $(IR_REPORTS)/ir_fine/alignments.txt

# setup endpoints under GRADE_PATHS_LIMIT ps by class, at the grade's clock, on a layout and the
# sign-off command's extraction of it; the 1.1 GHz grade's baseline is the 1.0 GHz layout timed so:
#   make GRADE=1g1 grade-paths GRADE_PATHS_DEF=build/final/vxu.def \
#     GRADE_PATHS_SPEF=build/signoff/vxu/parasitics/SS.spef GRADE_PATHS_OUT=build/1g1/reports/baseline_paths
GRADE_PATHS_DEF ?= $(B)/final/vxu.def
GRADE_PATHS_SPEF ?= $(SO)/parasitics/SS.spef
GRADE_PATHS_OUT ?= $(B)/reports/grade_paths
GRADE_PATHS_LIMIT ?= 60
grade-paths: $(GRADE_PATHS_DEF) $(GRADE_PATHS_SPEF) flow/grade_paths.tcl
	rm -rf $(GRADE_PATHS_OUT)
	mkdir -p $(GRADE_PATHS_OUT)
	grade_paths_def=$(GRADE_PATHS_DEF) grade_paths_spef=$(GRADE_PATHS_SPEF) grade_paths_out=$(GRADE_PATHS_OUT) \
	  grade_paths_limit=$(GRADE_PATHS_LIMIT) $(LAYOUT) flow/grade_paths.tcl > $(GRADE_PATHS_OUT)/log 2>&1 \
	  || { tail -20 $(GRADE_PATHS_OUT)/log; exit 1; }
	grep '^grade_paths:' $(GRADE_PATHS_OUT)/log
	cat $(GRADE_PATHS_OUT)/classes.txt

# spare cells by kind and group, and the largest distance from a logic cell to each kind
SPARES_DEF ?= $(B)/final/vxu.def
SPARES_LEFS := $(addprefix --lef ,$(wordlist 2,4,$(MERGE_LEFS)))
.PHONY: spares spares-selftest
spares: $(SPARES_DEF) flow/spares_report.py
	mkdir -p $(B)/reports
	python3 flow/spares_report.py $(SPARES_DEF) $(SPARES_LEFS) > $(B)/reports/spares.txt; \
	  status=$$?; cat $(B)/reports/spares.txt; exit $$status

# The report must refuse the same layout against a limit that its grid does not meet.
spares-selftest: $(SPARES_DEF) flow/spares_report.py
	@mkdir -p $(B)/reports
	@python3 flow/spares_report.py $(SPARES_DEF) $(SPARES_LEFS) --max-distance 15 > $(B)/reports/spares_selftest.txt; \
	if grep -q '^spares: FAIL, beyond the limit' $(B)/reports/spares_selftest.txt; then \
	  echo "spares-selftest: refused: $$(tail -1 $(B)/reports/spares_selftest.txt)"; \
	else \
	  echo "spares-selftest: a 15 um limit was not refused"; tail -3 $(B)/reports/spares_selftest.txt; exit 1; \
	fi

# spare cells on the final layout, those that the grade's patch uses in red
.PHONY: picture-spares
picture-spares: $(B)/final/vxu.def flow/picture_spares.tcl
	mkdir -p $(B)/reports
	rm -f $(B)/reports/spares.png
	QT_QPA_PLATFORM=offscreen picture_def=$(B)/final/vxu.def picture_png=$(B)/reports/spares.png \
	  picture_patch=$(wildcard eco/clear_$(NAME).patch) \
	  timeout 600 openroad -gui -no_splash flow/picture_spares.tcl > $(B)/reports/picture_spares.log 2>&1 \
	  || { tail -20 $(B)/reports/picture_spares.log; exit 1; }
	grep '^picture_spares:' $(B)/reports/picture_spares.log
	grep -q '^picture_spares: wrote' $(B)/reports/picture_spares.log && test -s $(B)/reports/spares.png
	cp $(B)/reports/spares.png doc/images/$(NAME)_spares.png
