# Hand-off reports on the final layout

.PHONY: read-ports picture-units ir-shifted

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

# power and IR drop with both bump grids moved by half a pitch
# The sign-off command empties its output folder, so this run keeps one of its own.
signoff/vxu-shifted.power.toml: build/final/vxu.def flow/bumps.py
	python3 flow/bumps.py --shift 20 20 build/final/vxu.def $@

ir-shifted: signoff/vxu-shifted.power.toml
	$(SIGNOFF) run signoff/vxu-shifted.toml --only power,ir --out build/signoff/shifted -j $(JOBS)
