# Hand-off views, cell mix and utilization

# Rules below name the flow's results, so the Makefile sets them first
ifeq ($(FLOW_RESULTS),)
$(error scripts/views.mk is included before FLOW_RESULTS is set)
endif

VIEWS_DIR = build/views
CELL_MIX_DIR = build/cell-mix
FINAL_DB = $(RELEASE_RESULTS)/6_final.odb
FINAL_GDS = $(RELEASE_RESULTS)/6_final.gds
FINAL_DEF = $(RELEASE_RESULTS)/6_final.def
FLOORPLAN_DB = $(FLOW_RESULTS)/2_floorplan.odb

SHIFT_SDC = constraints/lce_shift.sdc

# Each speed grade (GRADES in the Makefile) has functional models and
# constraint views of its own, named after its configuration: lce_slow.lib
# and lce_func_ss.sdc for the 800 MHz grade, lce_900_slow.lib and
# lce_900_func_ss.sdc for DDR5-7200. The layout's views and the shift models
# serve both grades
GRADE_LIB_VIEWS = $(foreach grade,$(GRADES),$(grade)_slow.lib $(grade)_fast.lib)
GRADE_SDC_VIEWS = $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,ss tt ff,$(grade)_$(mode)_$(corner).sdc)))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,lce.gds lce.lef $(GRADE_LIB_VIEWS) lce_shift_slow.lib lce_shift_fast.lib \
	lce.v lce_slow.spef lce_fast.spef $(GRADE_SDC_VIEWS) pins.txt scan_chains.txt grid.txt)

# Ask the flow for a setting, so that the views use its libraries and rules
flow_setting = $(shell $(FLOW) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
VIEW_LIB_SETTING_slow = SLOW_LIB_FILES
VIEW_LIB_SETTING_fast = FAST_LIB_FILES

# The kit's extraction rules hold a single model, so both corners use it
VIEW_RC_MODEL_slow = 0
VIEW_RC_MODEL_fast = 0

WRITE_VIEW = VIEW_DB=$(patsubst $(CURDIR)/%,%,$(FINAL_DB)) VIEW_THREADS=$(PNR_THREADS) $(PNR_EXE) -exit -no_splash scripts/write_views.tcl
WRITE_DEF_VIEW = VIEW_DB=$(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) VIEW_THREADS=$(PNR_THREADS) openroad -exit -no_splash \
	scripts/write_views.tcl
CHECK_VIEW = tclsh scripts/check_views.tcl

.PHONY: views view-gds view-lef view-liberty view-lib-slow view-lib-fast view-lib-shift-slow view-lib-shift-fast \
	view-netlist view-spef view-sdc view-pins view-scan view-grid views-check-fails cell-mix freeze-utilization \
	cell-mix-fails

views: $(VIEW_FILES)
	for grade in $(GRADES); do \
		$(CHECK_VIEW) corners $(VIEWS_DIR)/$${grade}_slow.lib $(VIEWS_DIR)/$${grade}_fast.lib func $$grade || exit 1; \
	done
	$(CHECK_VIEW) corners $(VIEWS_DIR)/lce_shift_slow.lib $(VIEWS_DIR)/lce_shift_fast.lib shift
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

view-gds: $(VIEWS_DIR)/lce.gds
view-lef: $(VIEWS_DIR)/lce.lef
view-lib-slow: $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade)_slow.lib)
view-lib-fast: $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade)_fast.lib)
view-lib-shift-slow: $(VIEWS_DIR)/lce_shift_slow.lib
view-lib-shift-fast: $(VIEWS_DIR)/lce_shift_fast.lib
view-liberty: view-lib-slow view-lib-fast view-lib-shift-slow view-lib-shift-fast
view-netlist: $(VIEWS_DIR)/lce.v
view-spef: $(VIEWS_DIR)/lce_slow.spef $(VIEWS_DIR)/lce_fast.spef
view-sdc: $(filter %.sdc,$(VIEW_FILES))
view-pins: $(VIEWS_DIR)/pins.txt
view-scan: $(VIEWS_DIR)/scan_chains.txt
view-grid: $(VIEWS_DIR)/grid.txt

# Final stage writes the database and the DEF with the GDS
$(FINAL_DB) $(FINAL_DEF): $(FINAL_GDS)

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

# The router's extraction ignores via resistance, so OpenROAD writes this view
# from the final DEF with the platform's RC settings, as sign-off extracts
$(VIEWS_DIR)/lce_slow.spef $(VIEWS_DIR)/lce_fast.spef: $(VIEWS_DIR)/lce_%.spef: $(FINAL_DEF) scripts/write_views.tcl \
		scripts/check_views.tcl
	VIEW=spef VIEW_CORNER=$* VIEW_RC_MODEL=$(VIEW_RC_MODEL_$*) VIEW_RULES="$(call flow_setting,RCX_RULES)" \
		VIEW_RC="$(call flow_setting,SET_RC_TCL)" VIEW_LIBS="$(call flow_setting,$(VIEW_LIB_SETTING_$*))" \
		VIEW_LEFS="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
		VIEW_OUTPUT=$@ $(WRITE_DEF_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) spef $@ || { mv $@ $@.rejected; exit 1; }

# Each corner is written in a process of its own, with the grade's period
define grade_liberty_views
$(VIEWS_DIR)/$(1)_slow.lib $(VIEWS_DIR)/$(1)_fast.lib: $(VIEWS_DIR)/$(1)_%.lib: $(FINAL_DB) $(VIEWS_DIR)/lce_%.spef \
		$(FUNC_SDC) signoff/$(1).toml $(MACRO_LIB) scripts/write_views.tcl scripts/check_views.tcl flow/pins.txt
	LCE_MCLK_PERIOD=$(call grade_period,$(1)) VIEW=liberty VIEW_CORNER=$$* \
		VIEW_LIBS="$$(call flow_setting,$$(VIEW_LIB_SETTING_$$*))" \
		VIEW_SPEF=$(VIEWS_DIR)/lce_$$*.spef VIEW_SDC=$(FUNC_SDC) VIEW_WORK=$(VIEWS_DIR)/work \
		VIEW_OUTPUT=$$@ $(WRITE_VIEW) || { rm -f $$@; exit 1; }
	$(CHECK_VIEW) liberty $$@ $$* func $(1) || { mv $$@ $$@.rejected; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call grade_liberty_views,$(grade))))

# Scan shift models, written like the functional ones from the shift constraints
$(VIEWS_DIR)/lce_shift_slow.lib $(VIEWS_DIR)/lce_shift_fast.lib: $(VIEWS_DIR)/lce_shift_%.lib: $(FINAL_DB) \
		$(VIEWS_DIR)/lce_%.spef $(SHIFT_SDC) $(MACRO_LIB) scripts/write_views.tcl scripts/check_views.tcl flow/pins.txt
	VIEW=liberty VIEW_CORNER=$* VIEW_LIBS="$(call flow_setting,$(VIEW_LIB_SETTING_$*))" \
		VIEW_SPEF=$(VIEWS_DIR)/lce_$*.spef VIEW_SDC=$(SHIFT_SDC) VIEW_WORK=$(VIEWS_DIR)/work \
		VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) liberty $@ $* shift || { mv $@ $@.rejected; exit 1; }

# Trace the chains in the final layout, and mark each chain's polarity
$(VIEWS_DIR)/scan_chains.txt: $(FINAL_DB) $(VIEWS_DIR)/lce.v scripts/scan_chains.tcl scripts/check_views.tcl flow/pins.txt
	mkdir -p $(VIEWS_DIR)/work
	$(call scan_trace,$(FINAL_DB),$(VIEWS_DIR)/work/chains.txt,$(VIEWS_DIR)/work/scan_trace.log) || \
		{ tail -20 $(VIEWS_DIR)/work/scan_trace.log; rm -f $@; exit 1; }
	{ echo "# Scan chains of lce, generated by make view-scan from $(patsubst $(CURDIR)/%,%,$(FINAL_DB))"; \
		echo "# Shift with scan_en high and both clocks in phase. A chain with an odd number of inversions inverts."; \
		echo "# chain scan_in scan_out flops lockup_latches inversions polarity"; \
		awk '!/^#/ { printf "%d scan_in[%d] scan_out[%d] %d %d %d %s\n", $$1, $$1, $$1, $$2, $$3, $$4, \
			($$4 % 2 ? "inverting" : "non-inverting") }' $(VIEWS_DIR)/work/chains.txt; } > $@
	$(CHECK_VIEW) scan $@ $(VIEWS_DIR)/lce.v || { mv $@ $@.rejected; exit 1; }

# Sign-off measures drop at the kit's typical supply, so the grid view gives that
$(VIEWS_DIR)/grid.txt: $(FINAL_DB) scripts/write_views.tcl scripts/check_views.tcl flow/config.mk flow/grid.tcl \
		flow/bumps.tcl flow/bump_sites.tcl signoff/lce.limits.toml
	VIEW=grid VIEW_SUPPLY="$(call flow_setting,TC_VOLTAGE)" VIEW_LIMITS=signoff/lce.limits.toml \
		VIEW_OUTPUT=$@ $(WRITE_VIEW) || { rm -f $@; exit 1; }
	$(CHECK_VIEW) grid $@ || { mv $@ $@.rejected; exit 1; }

# Constraint views, one for each grade, mode and corner, with the reference
# pin of each port budget written out; each is checked against its grade's
# sign-off report
signoff_report = build/signoff/$(1)/report.json
STA_THREADS ?= 4
SDC_CORNER_NAME_ss = SS
SDC_CORNER_NAME_tt = TT
SDC_CORNER_NAME_ff = FF
VIEW_SDC_LIBS_ss = $(call flow_setting,SLOW_LIB_FILES)
VIEW_SDC_LIBS_tt = $(call flow_setting,TC_NLDM_LIB_FILES) $(MACRO_LIB)
VIEW_SDC_LIBS_ff = $(call flow_setting,FAST_LIB_FILES)

# TT has no parasitics view, and the single extraction model lets the slow one serve
VIEW_SDC_SPEF_ss = $(VIEWS_DIR)/lce_slow.spef
VIEW_SDC_SPEF_tt = $(VIEWS_DIR)/lce_slow.spef
VIEW_SDC_SPEF_ff = $(VIEWS_DIR)/lce_fast.spef

# With scan_en high the kit's condition on the clock gate's CLK to GCLK arc
# lets no rising edge through, so the shift check reads copies of the SEQ
# libraries without it
GATE_LIB_DIR = $(VIEWS_DIR)/work/clock-gate-lib
seq_libs = $(foreach library,$(1),$(if $(findstring _SEQ_,$(notdir $(library))),$(library)))
gate_libs = $(foreach library,$(1),$(if $(findstring _SEQ_,$(notdir $(library))),$(GATE_LIB_DIR)/$(notdir \
	$(library:.gz=)),$(library)))
check_libs_func = $(VIEW_SDC_LIBS_$(1))
check_libs_shift = $(call gate_libs,$(VIEW_SDC_LIBS_$(1)))

CHECK_SDC_VIEW = sta -no_splash -exit -threads $(STA_THREADS) scripts/check_sdc_view.tcl

# OpenROAD reads the final DEF, as sign-off does, so that the budget helper
# ranks the register clock pins as in sign-off's own session
# Arguments: mode, corner, output, grade
write_sdc_view = LCE_MCLK_PERIOD=$(call grade_period,$(4)) VIEW=sdc VIEW_MODE=$(1) VIEW_CORNER=$(SDC_CORNER_NAME_$(2)) \
	VIEW_LIBS="$(VIEW_SDC_LIBS_$(2))" VIEW_SPEF=$(VIEW_SDC_SPEF_$(2)) VIEW_SDC=constraints/lce_$(1).sdc \
	VIEW_LEFS="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	VIEW_OUTPUT=$(3) $(WRITE_DEF_VIEW)

# Arguments: mode, corner, view, grade
check_sdc_view = SDC_VIEW=$(3) SDC_MODE=$(1) SDC_CORNER=$(SDC_CORNER_NAME_$(2)) \
	SDC_LIBS="$(call check_libs_$(1),$(2))" SDC_NETLIST=$(VIEWS_DIR)/lce.v SDC_SPEF=$(VIEW_SDC_SPEF_$(2)) \
	SDC_DEF=$(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) SDC_REPORT=$(call signoff_report,$(4)) $(CHECK_SDC_VIEW)

SDC_VIEW_INPUTS = $(FINAL_DB) $(FINAL_DEF) $(VIEWS_DIR)/lce.v $(VIEWS_DIR)/lce_slow.spef $(VIEWS_DIR)/lce_fast.spef \
	$(MACRO_LIB) scripts/write_views.tcl scripts/check_views.tcl scripts/check_sdc_view.tcl

# The check compares with the grade's last sign-off run, which must be of this layout
define grade_sdc_views
$(addprefix $(VIEWS_DIR)/$(1)_func_,ss.sdc tt.sdc ff.sdc): $(VIEWS_DIR)/$(1)_func_%.sdc: constraints/lce_func.sdc \
		signoff/$(1).toml $(SDC_VIEW_INPUTS)
	$$(call write_sdc_view,func,$$*,$$@,$(1)) || { rm -f $$@; exit 1; }
	$$(call check_sdc_view,func,$$*,$$@,$(1)) || { mv $$@ $$@.rejected; exit 1; }

$(addprefix $(VIEWS_DIR)/$(1)_shift_,ss.sdc tt.sdc ff.sdc): $(VIEWS_DIR)/$(1)_shift_%.sdc: constraints/lce_shift.sdc \
		signoff/$(1).toml $(SDC_VIEW_INPUTS) scripts/clock_gate_liberty.tcl
	$$(call write_sdc_view,shift,$$*,$$@,$(1)) || { rm -f $$@; exit 1; }
	tclsh scripts/clock_gate_liberty.tcl $(GATE_LIB_DIR) $$(call seq_libs,$$(VIEW_SDC_LIBS_$$*)) || \
		{ mv $$@ $$@.rejected; exit 1; }
	$$(call check_sdc_view,shift,$$*,$$@,$(1)) || { mv $$@ $$@.rejected; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call grade_sdc_views,$(grade))))

$(VIEWS_DIR)/pins.txt: flow/pins.txt
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Show the view checks failing on a bad abstract, a fast model that carries
# the slow clock-to-output, a shift model without scan arcs, a short chain
# file, a grid with a bump off its straps, bumps that miss current, a
# constraint view that still sources the port budget helper, and a TT
# constraint view given to the check at SS
views-check-fails:
	@mkdir -p $(VIEWS_DIR)
	@if $(CHECK_VIEW) lef tests/cases/views_bad.lef > $(VIEWS_DIR)/check_fails_lef.log 2>&1; then \
		echo "views-check-fails: the check passed an abstract without VSS"; exit 1; fi
	@grep "FAIL VSS has no PIN" $(VIEWS_DIR)/check_fails_lef.log
	@if $(CHECK_VIEW) corners tests/cases/views_bad_slow.lib tests/cases/views_bad_fast.lib \
		> $(VIEWS_DIR)/check_fails_corners.log 2>&1; then \
		echo "views-check-fails: the check passed a fast model with the slow clock-to-output"; exit 1; fi
	@grep "FAIL hw_ready: slow clock-to-output" $(VIEWS_DIR)/check_fails_corners.log
	@if $(CHECK_VIEW) liberty tests/cases/views_bad_shift.lib slow shift > $(VIEWS_DIR)/check_fails_shift.log 2>&1; then \
		echo "views-check-fails: the check passed a shift model without a scan_out arc"; exit 1; fi
	@grep "FAIL .*library 'lce_slow', the shift model's is lce_shift_slow" $(VIEWS_DIR)/check_fails_shift.log
	@grep "FAIL scan ports without a setup check or clock-to-output arc in .*: scan_out\[7\]$$" \
		$(VIEWS_DIR)/check_fails_shift.log
	@if $(CHECK_VIEW) scan tests/cases/views_bad_scan_chains.txt tests/cases/views_scan_flops.v \
		> $(VIEWS_DIR)/check_fails_scan.log 2>&1; then \
		echo "views-check-fails: the check passed a chain file without chain 7"; exit 1; fi
	@grep "FAIL .* holds chains 0, 1, 2, 3, 4, 5, 6, not 0 to 7" $(VIEWS_DIR)/check_fails_scan.log
	@grep "FAIL the chains hold 14 flops, .* has 16 scan flops" $(VIEWS_DIR)/check_fails_scan.log
	@if $(CHECK_VIEW) grid tests/cases/views_bad_grid.txt > $(VIEWS_DIR)/check_fails_grid.log 2>&1; then \
		echo "views-check-fails: the check passed a grid with a bump on six straps"; exit 1; fi
	@grep "FAIL the VSS bump at (75.0, 25.0) lands on 6 straps, the pad covers 7" $(VIEWS_DIR)/check_fails_grid.log
	@grep "FAIL M8 VSS has pitch 6.500, the grid script gives 6.0" $(VIEWS_DIR)/check_fails_grid.log
	@if tclsh scripts/bump_current.tcl tests/cases/ir_unbalanced signoff/lce.toml 0.70 $(VIEWS_DIR)/check_fails_bumps.txt VDD \
		> $(VIEWS_DIR)/check_fails_bumps.log 2>&1; then \
		echo "views-check-fails: the bump currents passed with most of the current missing"; exit 1; fi
	@grep "FAIL VDD bumps bring 10.000 mA, the run's 47.2 mW at 0.70 V draw 67.429 mA" $(VIEWS_DIR)/check_fails_bumps.log
	@if SDC_VIEW=tests/cases/views_sourced.sdc $(CHECK_SDC_VIEW) > $(VIEWS_DIR)/check_fails_sdc.log 2>&1; then \
		echo "views-check-fails: the check passed a constraint view that sources a file"; exit 1; fi
	@grep "FAIL line 9 sources /opt/signoff/sdc.tcl" $(VIEWS_DIR)/check_fails_sdc.log
	@grep "FAIL tests/cases/views_sourced.sdc fails the text test, so it is not read" $(VIEWS_DIR)/check_fails_sdc.log
	@if SDC_VIEW=tests/cases/views_tt_at_ss.sdc SDC_MODE=func SDC_CORNER=SS $(CHECK_SDC_VIEW) \
		> $(VIEWS_DIR)/check_fails_sdc_corner.log 2>&1; then \
		echo "views-check-fails: the check timed a TT constraint view at SS"; exit 1; fi
	@grep "FAIL .* is for the functional mode at TT, and the check was asked for func at SS" \
		$(VIEWS_DIR)/check_fails_sdc_corner.log
	@echo "views-check-fails: the checks reject all eight bad inputs, as they should"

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

# The target holds at RTL freeze, so the frozen netlist's sums stand in
# flow/freeze_area.txt; the netlist of the RTL as it is now is reported beside
# them on the same floorplan
FREEZE_AREA = flow/freeze_area.txt

freeze-utilization: $(FREEZE_AREA) $(CELL_MIX_DIR)/netlist_area.txt $(FLOORPLAN_DB)
	CELL_MIX_MODE=freeze CELL_MIX_LAYOUT=$(FLOORPLAN_DB) CELL_MIX_AREA=$(FREEZE_AREA) \
		CELL_MIX_RELEASED_AREA=$(CELL_MIX_DIR)/netlist_area.txt CELL_MIX_REPORT=$(CELL_MIX_DIR)/freeze.txt \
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

# IR drop reports of each grade's last whole sign-off run, one for each
# supply net, and the current that each bump brings in at that grade's
# workload: ir_VDD.rpt and the rest for the 800 MHz grade, ir_900_VDD.rpt and
# the rest for DDR5-7200

.PHONY: view-ir

view-ir:
	@mkdir -p $(VIEWS_DIR)
	@for grade in $(GRADES); do \
		case $$grade in lce) prefix=ir ;; *) prefix=ir_$${grade#lce_} ;; esac; \
		for net in VDD VSS; do \
			grep -q "Percentage drop" build/signoff/$$grade/ir/$$net.log 2>/dev/null || \
				{ echo "view-ir: no IR report for $$net in build/signoff/$$grade/ir; run make signoff first"; exit 1; }; \
			cp build/signoff/$$grade/ir/$$net.log $(VIEWS_DIR)/$${prefix}_$$net.rpt; \
			echo "view-ir: $$grade $$net $$(grep 'Percentage drop' $(VIEWS_DIR)/$${prefix}_$$net.rpt)"; \
		done; \
		tclsh scripts/bump_current.tcl build/signoff/$$grade/ir signoff/$$grade.toml "$(call flow_setting,TC_VOLTAGE)" \
			$(VIEWS_DIR)/$${prefix}_bumps.txt VDD VSS || exit 1; \
	done
