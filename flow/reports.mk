# Hand-off reports on the final layout

.PHONY: read-ports picture-units ir-rank ir-alignments breakdown hold-cells

# workload power, cell area and hold cells by class, on the final layout and its sign-off power
breakdown: build/reports/breakdown.rst

build/reports/breakdown.rst: build/final/vxu.v build/final/vxu.def build/signoff/vxu/power/instances.tsv flow/breakdown.py
	mkdir -p build/reports
	python3 flow/breakdown.py --netlist build/final/vxu.v --def build/final/vxu.def --power-dir build/signoff/vxu/power \
	  --activity build/signoff/vxu/activity/activity.tcl --out $@ > build/reports/breakdown.log \
	  || { cat build/reports/breakdown.log; exit 1; }
	sed -n '/^Power by class/,/^The classes sum/p' $@

# Release 1.2 holds at most half of release 1.1's 2,108 hold cells, counted by the same script.
MAX_HOLD_CELLS := 1054
hold-cells: build/final/vxu.v build/final/vxu.def flow/breakdown.py
	mkdir -p build/reports
	python3 flow/breakdown.py --netlist build/final/vxu.v --def build/final/vxu.def \
	  --max-hold-cells $(MAX_HOLD_CELLS) > build/reports/hold_cells.txt || { tail -3 build/reports/hold_cells.txt; exit 1; }
	sed -n '/^Hold cells by cause/,/^all /p;/^breakdown:/p' build/reports/hold_cells.txt

SIGNOFF_PARASITICS := build/signoff/vxu/parasitics

# working-file read ports at the slow corner, on the sign-off command's extraction
# OpenROAD times as the sign-off command does. The router's own timer read the block's worst path
# 3.7 ps worse on the same parasitics, so it is not used here.
read-ports: build/reports/read_ports.txt

build/reports/read_ports.txt: build/final/vxu.def $(SIGNOFF_PARASITICS)/SS.spef flow/read_ports.tcl $(STAGE_INPUTS)
	mkdir -p build/reports
	rm -f $@
	read_ports_def=build/final/vxu.def read_ports_spef=$(SIGNOFF_PARASITICS)/SS.spef read_ports_file=$@ \
	  openroad -threads $(THREADS) -no_splash -exit flow/read_ports.tcl > build/reports/read_ports.log 2>&1 \
	  || { tail -20 build/reports/read_ports.log; exit 1; }
	sed -n '/^from the entry storage/,/^port 1 /p' $@ | sed '$$d'

# cells coloured by unit, for the README
# The window runs offscreen and has no -exit, so a session that hangs is ended after ten minutes,
# and its exit status says nothing: the log and the image decide.
picture-units: build/final/vxu.def flow/picture_units.tcl
	mkdir -p build/reports
	rm -f build/reports/units.png
	QT_QPA_PLATFORM=offscreen picture_def=build/final/vxu.def picture_png=build/reports/units.png \
	  timeout 600 openroad -gui -no_splash flow/picture_units.tcl > build/reports/picture_units.log 2>&1 \
	  || { tail -20 build/reports/picture_units.log; exit 1; }
	grep '^picture_units:' build/reports/picture_units.log
	grep -q '^picture_units: wrote' build/reports/picture_units.log && test -s build/reports/units.png
	cp build/reports/units.png doc/images/units.png

# IR drop wherever the bumps fall on the block
# The ranking solves each rail with both bump grids moved in 10 um steps over a pitch, with the
# instance power of the sign-off run. The sign-off command then runs its power and IR checks at the
# two worst alignments other than the signed-off one, and at each rail's worst if those leave it
# out, each run in a folder of its own.
IR_SOLVER := openroad -threads 1 -no_splash -exit
IR_RANKING := build/reports/ir_rank/ranking.tsv

ir-rank: $(IR_RANKING)

$(IR_RANKING): build/final/vxu.def build/signoff/vxu/power/instances.tsv flow/ir_rank.py flow/ir_rank.tcl flow/bumps.py
	rm -rf build/reports/ir_rank
	python3 flow/ir_rank.py --solver "$(IR_SOLVER)" --def build/final/vxu.def \
	  --power build/signoff/vxu/power/instances.tsv --out build/reports/ir_rank --jobs $(JOBS)
	cat build/reports/ir_rank/alignments.txt

ir-alignments: $(IR_RANKING)
	@rm -rf build/bumps; mkdir -p build/bumps; jobs=; \
	alignments=$$(tr ' ' , < build/reports/ir_rank/alignments.txt); \
	test -n "$$alignments" || { echo "ir-alignments: no alignment in $(IR_RANKING)"; exit 1; }; \
	for alignment in $$alignments; do \
	  set -- $$(echo $$alignment | tr , ' '); \
	  python3 flow/bumps.py --shift $$1 $$2 build/final/vxu.def build/bumps/vxu-$$1-$$2.power.toml || exit 1; \
	  $(SIGNOFF) run signoff/vxu-bumps.toml -D bumps=build/bumps/vxu-$$1-$$2.power.toml --only power,ir -v \
	    --out build/signoff/bumps-$$1-$$2 -j 4 > build/bumps/vxu-$$1-$$2.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for alignment in $$alignments; do \
	  set -- $$(echo $$alignment | tr , ' '); \
	  echo "bumps moved by $$1 um in x and $$2 um in y:"; grep -E '^[A-Z]+ +(power|ir) |drop/|^SIGNOFF' build/bumps/vxu-$$1-$$2.log \
	    || { tail -5 build/bumps/vxu-$$1-$$2.log; status=1; }; \
	done; \
	exit $$status
