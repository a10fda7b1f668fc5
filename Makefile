# Lane build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/synth.mk
include tools/fourstate.mk
include tools/scan.mk
include tests/bench.mk
include tests/mutants.mk

.DEFAULT_GOAL := ci

# Speed grades
# Each sign-off configuration gives its grade's mclk period in ps as
# mclk_period: lce is the 800 MHz grade, lce_900 the DDR5-7200 grade. One
# layout serves both. Synthesis and layout close it at the faster grade's
# period, and sign-off judges it at both. The constraints read the period
# from LCE_MCLK_PERIOD
GRADES = lce lce_900
grade_period = $(strip $(shell sed -n 's/^mclk_period *= *"\([0-9.]*\)".*/\1/p' signoff/$(1).toml))
LAYOUT_GRADE = lce_900
LAYOUT_MCLK_PERIOD := $(call grade_period,$(LAYOUT_GRADE))
ifeq ($(LAYOUT_MCLK_PERIOD),)
$(error signoff/$(LAYOUT_GRADE).toml gives no mclk_period)
endif
export LCE_MCLK_PERIOD ?= $(LAYOUT_MCLK_PERIOD)

# Design description of each grade: lce's is design.json, and a faster
# grade's is written from it with its own mclk period, so that the bench's
# workload and the power and IR checks run at that grade's clock
RELEASE_DESIGN = design.json
release_design = $(if $(filter lce,$(1)),$(RELEASE_DESIGN),build/grades/$(1)/design.json)

build/grades/%/design.json: $(RELEASE_DESIGN) signoff/%.toml scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(RELEASE_DESIGN) mclk $$(echo "$(call grade_period,$*)" | awk '{ print $$1 / 1000 }') $@

# Inputs of layout
SYNTH_NETLIST ?= build/synth/lce.v
FUNC_SDC ?= constraints/lce_func.sdc
MACRO_LIB ?= build/macro/fakeregfile_128x64.lib

# Flow folders
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lce/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/lce/base
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
FLOORPLAN_SCRIPTS = flow/config.mk tools/tools.mk flow/pins.txt flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/grid.tcl flow/bumps.tcl flow/bump_sites.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_reports.tcl flow/ir_estimate.tcl

# Each stage starts from the database that the stage before saved
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	LCE_SDC=$(CURDIR)/$(FUNC_SDC) \
	LCE_MACRO_LIB=$(CURDIR)/$(MACRO_LIB) \
	$(PNR_MAKE_ARGS)

include eco/spare.mk

.PHONY: floorplan place place-netlist cts route final early early-900 bench-900 check-floorplan check-floorplan-fails picture pins \
	power-sources clean-flow ci bench scan-shift-placed signoff signoff-scripts

# Checks of every landing
CI_STEPS = bench bench-900 bench-depth8 reset-check place check-floorplan check-floorplan-fails place-equivalence \
	scan-shift-placed views-check-fails cell-mix-fails freeze-utilization early early-900

ci:
	@for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Specification lock, design description, bench, coverage and mutants, at
# each grade's clock
bench: $(call release_design,lce)
	signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants --out build/so-bench

bench-900: $(call release_design,lce_900)
	signoff run signoff/lce_900.toml --only lock,design,bench,coverage,mutants --out build/so-bench-900

place-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# Take the netlist and constraints in
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(MACRO_LIB) flow/config.mk tools/tools.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# Floorplan, pins, scan flops, macros, taps and grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

# Global placement, scan chains, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW) do-place

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb

# Netlist of the placed design, with scan stitched
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_V=$@ $(PNR_EXE) -exit -no_splash scripts/write_netlist.tcl

place-netlist: $(PLACED_NETLIST)

# Shift through the chains of the placed netlist, where they are first
# stitched, and see the check fail on an open chain
scan-shift-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift scan-shift-fails SCAN_ODB=$(FLOW_RESULTS)/3_place.odb SCAN_NETLIST=$(PLACED_NETLIST) \
		SCAN_DIR=build/scan-shift-placed

# Clock tree, macro clocks and timing repair
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl flow/cts_reports.tcl
ROUTE_SCRIPTS = flow/route_macro_pins.tcl flow/route_global.tcl flow/route_detail.tcl
FINAL_SCRIPTS = flow/final_layers.tcl flow/final_reports.tcl

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(FLOW) do-cts

# Global route with repair, then detailed route and filler cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(FLOW) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final reports and GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(FLOW) do-final do-gds

# Constraints and taps on the placed design, at each grade
early: $(PLACED_DEF) $(call release_design,lce)
	signoff run signoff/lce.toml --early $(PLACED_DEF) --out build/so-early

early-900: $(PLACED_DEF) $(call release_design,lce_900)
	signoff run signoff/lce_900.toml --early $(PLACED_DEF) --out build/so-early-900

# Floorplan and scan targets
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) CHECK_CONFIG=flow/config.mk CHECK_PINS=flow/pins.txt $(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl

# Show the check failing on a pin moved to the wrong edge
check-floorplan-fails:
	@if CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_PINS=tests/cases/floorplan_pin_wrong_edge.txt \
		$(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl > build/check_floorplan_fails.log 2>&1; then \
		echo "check-floorplan-fails: the check passed a pin on the wrong edge"; exit 1; fi
	@grep "FAIL hw_data\[0\] is on the south edge" build/check_floorplan_fails.log
	@echo "check-floorplan-fails: the check rejects the bad pin order, as it should"

# Layout picture
picture: doc/layout.png

# Cells are drawn only from 900 pixels across, so the picture is reduced to 256 colours afterwards (Debian's pngquant)
doc/layout.png: $(RELEASE_RESULTS)/6_final.gds scripts/picture.tcl
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RELEASE_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/build/picture/layout.png \
		openroad -no_splash -exit scripts/picture.tcl
	pngquant --force --quality 40-70 --output $@ build/picture/layout.png

# Bump feed points for sign-off
power-sources:
	tclsh flow/power_sources.tcl signoff/lce_common.toml

# Pin order
pins:
	tclsh flow/pin_order.tcl flow/pins.txt

clean-flow:
	rm -rf $(FLOW_WORK)

# Whole sign-off of the released layout at each grade, then the checks that
# the sign-off command leaves to the project; every step runs even when one
# before fails. The released layout is the flow's, with the spare cells
# placed into it. The views and the IR reports follow each grade's run; the
# other checks judge the layout, the netlist or the chains, which are the
# same at both grades
SIGNOFF_SCRIPTS = snapshot-fails spare-check reset-check scan-shift scan-shift-fails check-floorplan cell-mix \
	freeze-utilization views lef-pins view-ir
SIGNOFF_ARGS ?=
RELEASE_ARGS = SCAN_ODB=$(RELEASE_RESULTS)/6_final.odb SCAN_NETLIST=$(RELEASE_RESULTS)/6_final.v \
	FLOORPLAN_CHECK_DEF=$(RELEASE_RESULTS)/6_final.def

signoff: spare-final $(foreach grade,$(GRADES),$(call release_design,$(grade)))
	@failed=""; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml $(SIGNOFF_ARGS) || failed="$$failed sign-off:$$grade"; \
	done; \
	for step in $(SIGNOFF_SCRIPTS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step $(RELEASE_ARGS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command at $(words $(GRADES)) grades and $(words $(SIGNOFF_SCRIPTS)) project checks ran; see the verdicts above"

# The project's own checks alone, on the layout as built
signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
		echo "signoff-scripts: $$step"; \
		$(MAKE) --no-print-directory $$step $(RELEASE_ARGS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: $(words $(SIGNOFF_SCRIPTS)) passed, 0 failed"

include scripts/views.mk

# The abstract's pins must stay those that a top has placed: the PIN blocks
# of release 1.3's LEF, as make view-lef writes it at that release's commit,
# have this digest. The comparison must also tell a LEF with other pins apart
LEF_PINS_SHA256 = e6b0f13c51c48d6445e904252a2e0f775bc9b14f647b958995ff2952974780f1

.PHONY: lef-pins
lef-pins: $(VIEWS_DIR)/lce.lef scripts/release_digest.py
	python3 scripts/release_digest.py --sha256 $(LEF_PINS_SHA256) pins=$(VIEWS_DIR)/lce.lef
	@if python3 scripts/release_digest.py --sha256 $(LEF_PINS_SHA256) pins=tests/cases/views_bad.lef > build/lef_pins_fails.log 2>&1; then \
		echo "lef-pins: the comparison passed a LEF with other pins"; exit 1; fi
	@grep "differs from the digest" build/lef_pins_fails.log
	@echo "lef-pins: $$(grep -c '^  PIN ' $(VIEWS_DIR)/lce.lef) pins equal release 1.3's, and a LEF with other pins is told apart"
