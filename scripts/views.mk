# Hand-off views, cell mix and utilization

# Rules below name the flow's results, so the Makefile sets them first
ifeq ($(FLOW_RESULTS),)
$(error scripts/views.mk is included before FLOW_RESULTS is set)
endif

VIEWS_DIR = build/views
CELL_MIX_DIR = build/cell-mix
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FLOORPLAN_DB = $(FLOW_RESULTS)/2_floorplan.odb

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,lce.gds lce.lef lce_slow.lib lce_fast.lib lce.v lce_slow.spef lce_fast.spef \
	lce_func.sdc lce_shift.sdc pins.txt)

# Ask the flow for a setting, so that the views use its libraries and rules
flow_setting = $(shell $(FLOW) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
VIEW_LIB_SETTING_slow = SLOW_LIB_FILES
VIEW_LIB_SETTING_fast = FAST_LIB_FILES

# The kit's extraction rules hold a single model, so both corners use it
VIEW_RC_MODEL_slow = 0
VIEW_RC_MODEL_fast = 0

WRITE_VIEW = VIEW_DB=$(FINAL_DB) VIEW_THREADS=$(PNR_THREADS) $(PNR_EXE) -exit -no_splash scripts/write_views.tcl
CHECK_VIEW = tclsh scripts/check_views.tcl

.PHONY: views view-gds view-lef view-liberty view-lib-slow view-lib-fast view-netlist view-spef view-sdc view-pins \
	views-check-fails cell-mix freeze-utilization cell-mix-fails

views: $(VIEW_FILES)
	$(CHECK_VIEW) corners $(VIEWS_DIR)/lce_slow.lib $(VIEWS_DIR)/lce_fast.lib
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

view-gds: $(VIEWS_DIR)/lce.gds
view-lef: $(VIEWS_DIR)/lce.lef
view-lib-slow: $(VIEWS_DIR)/lce_slow.lib
view-lib-fast: $(VIEWS_DIR)/lce_fast.lib
view-liberty: view-lib-slow view-lib-fast
view-netlist: $(VIEWS_DIR)/lce.v
view-spef: $(VIEWS_DIR)/lce_slow.spef $(VIEWS_DIR)/lce_fast.spef
view-sdc: $(VIEWS_DIR)/lce_func.sdc $(VIEWS_DIR)/lce_shift.sdc
view-pins: $(VIEWS_DIR)/pins.txt

# Final stage writes the database with the GDS
$(FINAL_DB): $(FINAL_GDS)

# Move a view that fails its check aside, so that make doesn't take it as built
$(VIEWS_DIR)/lce.gds: $(FINAL_GDS) scripts/check_views.tcl
	mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(CHECK_VIEW) gds $@ || { mv $@ $@.rejected; exit 1; }

$(VIEWS_DIR)/lce.lef: $(FINAL_DB) scripts/write_views.tcl scripts/check_views.tcl flow/pins.txt
	VIEW=lef VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) lef $@ || { mv $@ $@.rejected; exit 1; }

$(VIEWS_DIR)/lce.v: $(FINAL_DB) scripts/write_views.tcl scripts/check_views.tcl flow/pins.txt
	VIEW=netlist VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) netlist $@ || { mv $@ $@.rejected; exit 1; }

$(VIEWS_DIR)/lce_slow.spef $(VIEWS_DIR)/lce_fast.spef: $(VIEWS_DIR)/lce_%.spef: $(FINAL_DB) scripts/write_views.tcl \
		scripts/check_views.tcl
	VIEW=spef VIEW_CORNER=$* VIEW_RC_MODEL=$(VIEW_RC_MODEL_$*) VIEW_RULES="$(call flow_setting,RCX_RULES)" \
		VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) spef $@ || { mv $@ $@.rejected; exit 1; }

# Each corner is written in a process of its own
$(VIEWS_DIR)/lce_slow.lib $(VIEWS_DIR)/lce_fast.lib: $(VIEWS_DIR)/lce_%.lib: $(FINAL_DB) $(VIEWS_DIR)/lce_%.spef \
		$(FUNC_SDC) $(MACRO_LIB) scripts/write_views.tcl scripts/check_views.tcl flow/pins.txt
	VIEW=liberty VIEW_CORNER=$* VIEW_LIBS="$(call flow_setting,$(VIEW_LIB_SETTING_$*))" \
		VIEW_SPEF=$(VIEWS_DIR)/lce_$*.spef VIEW_SDC=$(FUNC_SDC) VIEW_WORK=$(VIEWS_DIR)/work \
		VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) liberty $@ $* || { mv $@ $@.rejected; exit 1; }

$(VIEWS_DIR)/lce_func.sdc $(VIEWS_DIR)/lce_shift.sdc: $(VIEWS_DIR)/lce_%.sdc: constraints/lce_%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pins.txt: flow/pins.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Show the view checks failing on a bad abstract and on a fast model that
# carries the slow clock-to-output
views-check-fails:
	@mkdir -p $(VIEWS_DIR)
	@if $(CHECK_VIEW) lef tests/cases/views_bad.lef > $(VIEWS_DIR)/check_fails_lef.log 2>&1; then \
		echo "views-check-fails: the check passed an abstract without VSS"; exit 1; fi
	@grep "FAIL VSS has no PIN" $(VIEWS_DIR)/check_fails_lef.log
	@if $(CHECK_VIEW) corners tests/cases/views_bad_slow.lib tests/cases/views_bad_fast.lib \
		> $(VIEWS_DIR)/check_fails_corners.log 2>&1; then \
		echo "views-check-fails: the check passed a fast model with the slow clock-to-output"; exit 1; fi
	@grep "FAIL hw_ready: slow clock-to-output" $(VIEWS_DIR)/check_fails_corners.log
	@echo "views-check-fails: the checks reject both bad views, as they should"

# SLVT share and utilization of the final layout
cell-mix: $(FINAL_DB) scripts/cell_mix.tcl
	mkdir -p $(CELL_MIX_DIR)
	CELL_MIX_MODE=final CELL_MIX_LAYOUT=$(FINAL_DB) CELL_MIX_REPORT=$(CELL_MIX_DIR)/final.txt \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl

# Utilization at RTL freeze: the synthesized netlist, the floorplan's taps
# and the macros over the core
$(CELL_MIX_DIR)/netlist_area.txt: $(SYNTH_NETLIST) scripts/cell_mix.tcl
	mkdir -p $(CELL_MIX_DIR)
	CELL_MIX_MODE=netlist CELL_MIX_NETLIST=$(SYNTH_NETLIST) CELL_MIX_AREA=$@ \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl || { rm -f $@; exit 1; }

freeze-utilization: $(CELL_MIX_DIR)/netlist_area.txt $(FLOORPLAN_DB)
	CELL_MIX_MODE=freeze CELL_MIX_LAYOUT=$(FLOORPLAN_DB) CELL_MIX_AREA=$< CELL_MIX_REPORT=$(CELL_MIX_DIR)/freeze.txt \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl

# Show both checks failing on a small layout that is two thirds SLVT, and
# on a netlist far too small for it
cell-mix-fails:
	@mkdir -p $(CELL_MIX_DIR)
	@if CELL_MIX_MODE=final CELL_MIX_LAYOUT=tests/cases/cell_mix_slvt_heavy.def \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl > $(CELL_MIX_DIR)/fails_final.log 2>&1; then \
		echo "cell-mix-fails: the check passed a layout two thirds SLVT"; exit 1; fi
	@grep "FAIL SLVT share" $(CELL_MIX_DIR)/fails_final.log
	@CELL_MIX_MODE=netlist CELL_MIX_NETLIST=tests/cases/cell_mix_small.v CELL_MIX_AREA=$(CELL_MIX_DIR)/fails_area.txt \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl > $(CELL_MIX_DIR)/fails_netlist.log 2>&1 || \
		{ cat $(CELL_MIX_DIR)/fails_netlist.log; echo "cell-mix-fails: the small netlist could not be read"; exit 1; }
	@if CELL_MIX_MODE=freeze CELL_MIX_LAYOUT=tests/cases/cell_mix_slvt_heavy.def \
		CELL_MIX_AREA=$(CELL_MIX_DIR)/fails_area.txt \
		$(PNR_EXE) -exit -no_splash scripts/cell_mix.tcl > $(CELL_MIX_DIR)/fails_freeze.log 2>&1; then \
		echo "cell-mix-fails: the check passed a utilization far from 48%"; exit 1; fi
	@grep "FAIL utilization at RTL freeze" $(CELL_MIX_DIR)/fails_freeze.log
	@echo "cell-mix-fails: both checks reject the bad inputs, as they should"

# IR drop reports of the last whole sign-off run, one for each supply net
SIGNOFF_IR_DIR = build/signoff/lce/ir

.PHONY: view-ir

view-ir:
	@mkdir -p $(VIEWS_DIR)
	@for net in VDD VSS; do \
		grep -q "Percentage drop" $(SIGNOFF_IR_DIR)/$$net.log 2>/dev/null || \
			{ echo "view-ir: no IR report for $$net in $(SIGNOFF_IR_DIR); run make signoff first"; exit 1; }; \
		cp $(SIGNOFF_IR_DIR)/$$net.log $(VIEWS_DIR)/ir_$$net.rpt; \
		echo "view-ir: $$net $$(grep 'Percentage drop' $(VIEWS_DIR)/ir_$$net.rpt)"; \
	done
