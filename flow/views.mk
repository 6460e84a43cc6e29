# Hand-off views of the signed-off layout, and the check of the timing models against the flat block

VIEWS := $(B)/views
# Files carry the top's name, so that both blocks' views can sit in one library.
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
VIEW_INPUTS := $(B)/final/vxu.gds $(B)/final/vxu.def flow/views.tcl flow/settings.tcl $(SDC_FILES)

.PHONY: views check-views check-views-selftest compare-spef

views: $(VIEW_FILES)
	ls -l $(VIEWS)

# The layout stage writes its database and netlist with the GDS and the DEF.
$(VIEWS)/$(TOP).gds: $(B)/final/vxu.gds
	mkdir -p $(VIEWS)
	cp $(B)/final/vxu.gds $@

$(VIEWS)/$(TOP).v: $(B)/final/vxu.gds
	mkdir -p $(VIEWS)
	cp $(B)/final/vxu.v $@

$(VIEWS)/$(TOP).lef: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	view_kind=abstract $(LAYOUT) flow/views.tcl > $(VIEWS)/views_abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/views_abstract.log; exit 1; }

# One session for each corner, because with both corners loaded every view gets the slow corner's
# clock-to-output delays.
VIEW_CORNER_ss := slow
VIEW_CORNER_ff := fast
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef $(VIEWS)/insertion_%.txt: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	view_kind=timing view_corner=$(VIEW_CORNER_$*) $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/views_$*.log; exit 1; }
	grep '^views:' $(VIEWS)/views_$*.log

# integration constraints of one mode, with the insertion of both corners
$(VIEWS)/$(TOP)_%.sdc: $(wildcard constraints/integration/*.sdc) $(VIEWS)/insertion_ss.txt $(VIEWS)/insertion_ff.txt flow/views.tcl
	view_kind=sdc view_mode=$* tclsh flow/views.tcl

# model against the flat block, setup at SS and hold at FF
check-views: $(VIEW_FILES)
	@python3 checks/views_timing.py --views $(VIEWS) --out $(VIEWS)/check

# Each damaged view must fail the check for the group that its case names. The cases reuse the
# flat timing of check-views, which runs first unless the caller has just run it (CHECK_VIEWS_FIRST empty).
VIEWS_CASES := $(wildcard tests/cases/views_*.sed)
CHECK_VIEWS_FIRST ?= check-views
check-views-selftest: $(VIEW_FILES) $(CHECK_VIEWS_FIRST)
	@for case in $(VIEWS_CASES); do \
	  folder=$(VIEWS)/selftest/$$(basename $$case .sed); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  set -- $$(sed -n 's/^# input: //p' $$case | sed 's/@TOP@/$(TOP)/'); \
	  sed -f $$case $(VIEWS)/$$2 > $$folder/$$2; \
	  if cmp -s $(VIEWS)/$$2 $$folder/$$2; then echo "$$case: left $$2 as it was"; exit 1; fi; \
	  checks/expect_refusal.sh $$case "^views_timing: FAIL.*$$(sed -n 's/^# expect: //p' $$case)" $$folder/check.log \
	    python3 checks/views_timing.py --views $(VIEWS) --out $$folder/run --flat $(VIEWS)/check $$1 $$folder/$$2 || exit 1; \
	done

# the views' SPEF against the sign-off command's extraction, on the worst paths of the flat block
# The sign-off command writes its SPEF in a whole run, or alone with
# signoff run signoff/vxu.toml --only parasitics --out FOLDER (then COMPARE_PARASITICS=FOLDER/parasitics).
COMPARE_PARASITICS ?= $(SO)/parasitics
compare-spef: $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef flow/spef_compare.py flow/spef_compare.tcl
	@python3 flow/spef_compare.py --netlist $(B)/final/vxu.v --views $(VIEWS) --signoff $(COMPARE_PARASITICS) \
	  --out $(VIEWS)/spef_compare

# the derivative's outline and pins against the two-thread block's, whose 1.0 GHz views the same
# checkout builds in build/views (make views)
# The shorter-outline derivative is compared on abstracts of both placed layouts, whose pins and
# supply straps are final from the floorplan on (make place builds the block's).
.PHONY: compare-lef place-abstract
place-abstract: $(B)/place/$(TOP).lef

$(B)/place/$(TOP).lef: $(B)/place/vxu.odb flow/abstract.tcl
	$(LAYOUT) flow/abstract.tcl > $(B)/place/abstract.log 2>&1 || { tail -20 $(B)/place/abstract.log; exit 1; }

ifeq ($(VARIANT),c)
compare-lef: $(B)/place/$(TOP).lef flow/lef_compare.py
	$(MAKE) --no-print-directory VARIANT= ROWS= place-abstract
	@python3 flow/lef_compare.py --shorter build/place/vxu.lef $(B)/place/$(TOP).lef

# every pin's place in both outlines, for the interface document
.PHONY: pin-table
pin-table: $(B)/place/vxu.def flow/pin_table.py
	$(MAKE) --no-print-directory VARIANT= ROWS= place
	python3 flow/pin_table.py build/place/vxu.def $(B)/place/vxu.def doc/vxu_c_pins.csv

# Each damaged copy of the derivative's abstract must be refused.
.PHONY: compare-lef-selftest
LEF_CASES := $(wildcard tests/cases/lef_shorter_*.sed)
compare-lef-selftest: $(B)/place/$(TOP).lef flow/lef_compare.py
	$(MAKE) --no-print-directory VARIANT= ROWS= place-abstract
	@test -n "$(LEF_CASES)" || { echo "compare-lef-selftest: no cases"; exit 1; }
	@for case in $(LEF_CASES); do \
	  sed -f $$case $(B)/place/$(TOP).lef > $(B)/place/damaged.lef; \
	  if cmp -s $(B)/place/$(TOP).lef $(B)/place/damaged.lef; then echo "$$case: left the abstract as it was"; exit 1; fi; \
	  if python3 flow/lef_compare.py --shorter build/place/vxu.lef $(B)/place/damaged.lef > $(B)/place/damaged.log 2>&1; then \
	    echo "$$case: not refused"; cat $(B)/place/damaged.log; exit 1; \
	  fi; \
	  echo "$$case: refused: $$(grep -m1 FAIL $(B)/place/damaged.log)"; \
	done
else
compare-lef: build/views/vxu.lef $(VIEWS)/$(TOP).lef flow/lef_compare.py
	@python3 flow/lef_compare.py build/views/vxu.lef $(VIEWS)/$(TOP).lef
endif
