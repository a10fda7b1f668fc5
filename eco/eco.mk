# Release 1.2 by functional ECO on release 1.1's routed database
#
# The Makefile no longer includes this file. At the commit of release 1.3,
# where the repository's RTL was still release 1.1's, it builds release
# 1.2.1's layout, into which release 1.3 placed its spare cells; it stays
# here with its patches and stage scripts for that build.
#
# The repository's RTL, bench and layout scripts are release 1.1's, and
# build that database unchanged. The line counters come in as a patch to a
# copy of the sources, whose synthesized netlist is compared register by
# register with release 1.1's and copied into the database by the stages
# below, in a flow variant of its own.

ifeq ($(FLOW_RESULTS),)
$(error eco/eco.mk is included before FLOW_RESULTS is set)
endif

ECO_DIR = build/eco
# The line counters, then the matcher's rows declared descending (release 1.2.1)
ECO_PATCHES = eco/line_counters.patch eco/descending_rows.patch
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_RESULTS = $(FLOW_WORK)/results/asap7/lce/eco
ECO_RECORD = runs/r19-release-1.2.rst
START_DEF = $(FLOW_RESULTS)/6_final.def
START_GDS = $(FLOW_RESULTS)/6_final.gds

# Release 1.2.1's layout and its design description; eco/spare.mk then
# makes release 1.3's layout the released one
RELEASE_RESULTS = $(ECO_RESULTS)
RELEASE_DESIGN = $(ECO_DIR)/design.json
release_design = $(if $(filter lce,$(1)),$(RELEASE_DESIGN),$(ECO_DIR)/grades/$(1)/design.json)

ECO_FLOW = $(FLOW) FLOW_VARIANT=eco ECO_PATCH=$(CURDIR)/$(ECO_PATCH_DIR)/patch.tcl \
	ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc

.PHONY: eco-source eco-synth eco-start eco-start-fails eco-patch eco-patch-check eco-patch-db eco-place eco-route eco-repair eco-final eco-design

# Patched copy of the sources
eco-source: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv models/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Design descriptions of the patched copy, at each grade
eco-design: $(foreach grade,$(GRADES),$(call release_design,$(grade)))

$(RELEASE_DESIGN): $(ECO_SRC)/.patched scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_SRC)/design.json mclk $$(jq -r '.clocks[0].period_ns' $(ECO_SRC)/design.json) $@ \
		--prefix $(ECO_SRC)/

$(ECO_DIR)/grades/%/design.json: $(RELEASE_DESIGN) signoff/%.toml scripts/grade_design.py
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(RELEASE_DESIGN) mclk $$(echo "$(call grade_period,$*)" | awk '{ print $$1 / 1000 }') $@

# Synthesis of the patched RTL by the release's own script
eco-synth: $(ECO_SYNTH_DIR)/built

$(ECO_SYNTH_DIR)/built: $(RELEASE_DESIGN) tools/synth.tcl constraints/lce_func.sdc $(MACRO_LIB)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
		SYNTH_SOURCES="$$(jq -r '.files[] | select(test("/rtl/"))' $(RELEASE_DESIGN) | tr '\n' ' ')"
	touch $@

# Start: release 1.1's database, rebuilt here, must be the released one
eco-start: $(ECO_DIR)/start.ok

$(ECO_DIR)/start.ok: $(START_DEF) $(START_GDS) $(ECO_RECORD) scripts/release_digest.py
	mkdir -p $(ECO_DIR)
	python3 scripts/release_digest.py --record $(ECO_RECORD) def=$(START_DEF) gds=$(START_GDS)
	touch $@

# Show the start check failing on a DEF that differs by one comment line
eco-start-fails: $(START_DEF) $(START_GDS)
	@mkdir -p $(ECO_DIR)/start-fails
	@{ cat $(START_DEF); echo "# changed"; } > $(ECO_DIR)/start-fails/6_final.def
	@if python3 scripts/release_digest.py --record $(ECO_RECORD) def=$(ECO_DIR)/start-fails/6_final.def \
		gds=$(START_GDS) > $(ECO_DIR)/start-fails/check.log 2>&1; then \
		echo "eco-start-fails: the start check passed a changed DEF"; exit 1; fi
	@grep "differs from the record" $(ECO_DIR)/start-fails/check.log
	@echo "eco-start-fails: the start check rejects the changed DEF, as it should"

# Patch: the new and changed registers' cones, from the two netlists
# Liberty functions are the same at every corner, so the slow corner serves
ECO_COMPARE_JOBS ?= 4
ECO_COMPARE_TIME_LIMIT ?= 600
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SEQUENTIAL_LIBS = $(foreach vt,RVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_COMBINATIONAL_LIBS = $(foreach vt,RVT SLVT, \
	$(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# scan_out ends the chains in the netlist and is tied low in the RTL, so it is left out
ECO_COMPARE_ARGS = --design design.json --macro-lib $(MACRO_LIB) --sequential-libs $(ECO_SEQUENTIAL_LIBS) \
	--combinational-libs $(ECO_COMBINATIONAL_LIBS) --hold scan_en=0 --ignore-output scan_out \
	--jobs $(ECO_COMPARE_JOBS) --time-limit $(ECO_COMPARE_TIME_LIMIT)

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/built scripts/eco_patch.py scripts/register_equivalence.py \
		scripts/register_equivalence.tcl $(MACRO_LIB)
	python3 scripts/eco_patch.py patch --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_DIR)/lce.v --out $(ECO_PATCH_DIR) \
		$(ECO_COMPARE_ARGS)

# Rebuild release 1.2's function from release 1.1's netlist and the patch,
# and see the comparison fail on a copy of the patch with two pins of the
# cell that drives u_regs.req swapped
eco-patch-check: $(ECO_PATCH_DIR)/patch.tcl
	python3 scripts/eco_patch.py check --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_DIR)/lce.v \
		--patch $(ECO_PATCH_DIR)/patch.json --out $(ECO_DIR)/patch-check $(ECO_COMPARE_ARGS)
	@cell=$$(jq -r '.changed_registers[] | select(.name | startswith("u_regs.req")) | .pins.D.net as $$net | $$net' \
		$(ECO_PATCH_DIR)/patch.json); \
	driver=$$(jq -r --arg net "$$cell" '.cells[] | select(.pins.Y.net? == $$net) | .name' $(ECO_PATCH_DIR)/patch.json); \
	pins=$$(jq -r --arg name "$$driver" '.cells[] | select(.name == $$name) | [.pins | keys[] | select(. != "Y")] | [first, last] | join(" ")' \
		$(ECO_PATCH_DIR)/patch.json); \
	test -n "$$driver" && test -n "$$pins" || { echo "eco-patch-check: no driver of u_regs.req in the patch"; exit 1; }; \
	echo "eco-patch-check: swapping pins $$pins of $$driver"; \
	python3 scripts/eco_patch.py swap-pins --patch $(ECO_PATCH_DIR)/patch.json --cell $$driver --pins $$pins \
		--output $(ECO_DIR)/patch-check-fails/patch.json
	@if python3 scripts/eco_patch.py check --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_DIR)/lce.v \
		--patch $(ECO_DIR)/patch-check-fails/patch.json --out $(ECO_DIR)/patch-check-fails $(ECO_COMPARE_ARGS) \
		> $(ECO_DIR)/patch-check-fails/check.log 2>&1; then \
		echo "eco-patch-check: the check passed a patch with swapped pins"; exit 1; fi
	@grep -q "^different register u_regs.req" $(ECO_DIR)/patch-check-fails/report.txt || \
		{ echo "eco-patch-check: the check failed without naming u_regs.req"; exit 1; }
	@echo "eco-patch-check: the check names u_regs.req as different on the bad patch, as it should"

# Layout stages, each from the database that the one before saved
$(ECO_RESULTS)/eco.sdc: constraints/lce_func.sdc
	mkdir -p $(ECO_RESULTS)
	cp $< $@

eco-patch-db: $(ECO_RESULTS)/e1_patch.odb
eco-place: $(ECO_RESULTS)/e2_place.odb
eco-route: $(ECO_RESULTS)/e3_route.odb
eco-repair: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/e1_patch.odb: $(ECO_DIR)/start.ok $(ECO_PATCH_DIR)/patch.tcl flow/eco_patch.tcl $(ECO_RESULTS)/eco.sdc
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=e1_patch
	test -s $@

$(ECO_RESULTS)/e2_place.odb: $(ECO_RESULTS)/e1_patch.odb flow/eco_place.tcl
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl RUN_LOG_NAME_STEM=e2_place
	test -s $@

$(ECO_RESULTS)/e3_route.odb: $(ECO_RESULTS)/e2_place.odb flow/eco_route.tcl
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=e3_route
	test -s $@

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/e3_route.odb flow/eco_repair.tcl flow/cts_reports.tcl
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=e4_repair
	test -s $@

# Extraction, final reports and GDS, by the flow's own final stage
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb flow/final_layers.tcl flow/final_reports.tcl flow/cts_reports.tcl
	$(ECO_FLOW) do-final do-gds

$(START_DEF): $(START_GDS)

# The ECO layout's LEF pins must equal release 1.1's: write the start's LEF
# with the same script and compare every PIN block
ECO_LEF_DIR = $(ECO_DIR)/start-lef
lef_pins = awk '/^  PIN /{keep=1} keep{print} /^  END /{keep=0}' $(1)

$(ECO_LEF_DIR)/lce.lef: $(START_GDS) scripts/write_views.tcl
	mkdir -p $(ECO_LEF_DIR)
	VIEW=lef VIEW_OUTPUT=$@ VIEW_DB=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/6_final.odb VIEW_THREADS=$(PNR_THREADS) \
		$(PNR_EXE) -exit -no_splash scripts/write_views.tcl || { rm -f $@; exit 1; }

.PHONY: eco-lef-pins
eco-lef-pins: $(ECO_LEF_DIR)/lce.lef view-lef
	@$(call lef_pins,$(ECO_LEF_DIR)/lce.lef) > $(ECO_LEF_DIR)/start_pins.txt
	@$(call lef_pins,$(VIEWS_DIR)/lce.lef) > $(ECO_LEF_DIR)/eco_pins.txt
	@$(call lef_pins,tests/cases/views_bad.lef) > $(ECO_LEF_DIR)/bad_pins.txt
	@test -s $(ECO_LEF_DIR)/start_pins.txt || { echo "eco-lef-pins: no PIN block in the start's LEF"; exit 1; }
	@if cmp -s $(ECO_LEF_DIR)/start_pins.txt $(ECO_LEF_DIR)/bad_pins.txt; then \
		echo "eco-lef-pins: the comparison found no difference from a LEF with other pins"; exit 1; fi
	@cmp $(ECO_LEF_DIR)/start_pins.txt $(ECO_LEF_DIR)/eco_pins.txt || \
		{ echo "eco-lef-pins: the ECO layout's LEF pins differ from release 1.1's"; exit 1; }
	@echo "eco-lef-pins: $$(grep -c '^  PIN ' $(ECO_LEF_DIR)/eco_pins.txt) pins equal release 1.1's, and the comparison tells a LEF with other pins apart"

# The snapshot assertion must fail on a copy of the released RTL without the
# restart wait after mrst
ECO_SNAPSHOT_DIR = $(ECO_DIR)/snapshot-fails

.PHONY: eco-snapshot-fails
eco-snapshot-fails: $(RELEASE_DESIGN)
	@rm -rf $(ECO_SNAPSHOT_DIR)
	@mkdir -p $(ECO_SNAPSHOT_DIR)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(ECO_SNAPSHOT_DIR)/
	sed -i 's/^  assign copy_idle = restart_done && !req && !ack_sync;$$/  assign copy_idle = !req \&\& !ack_sync;/' \
		$(ECO_SNAPSHOT_DIR)/rtl/lce_regs.sv
	@grep -q '^  assign copy_idle = !req && !ack_sync;$$' $(ECO_SNAPSHOT_DIR)/rtl/lce_regs.sv || \
		{ echo "eco-snapshot-fails: the restart wait was not found in lce_regs.sv"; exit 1; }
	@printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $(ECO_SNAPSHOT_DIR)/clock_gate_cell.sv
	@echo "eco-snapshot-fails: building the bench on the copy without the restart wait"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 4 \
		--Mdir $(ECO_SNAPSHOT_DIR)/obj --top-module lce_tb -o bench -I$(ECO_SNAPSHOT_DIR)/rtl -I$(ECO_SNAPSHOT_DIR)/tb \
		$(ECO_SNAPSHOT_DIR)/clock_gate_cell.sv \
		$(patsubst $(ECO_SRC)/%,$(ECO_SNAPSHOT_DIR)/%,$(shell jq -r '.files[]' $(RELEASE_DESIGN) 2>/dev/null)) \
		$(ECO_SNAPSHOT_DIR)/tb/lce_model_pkg.sv $(ECO_SNAPSHOT_DIR)/tb/lce_tb.sv $(ECO_SNAPSHOT_DIR)/models/fakeregfile_128x64.v \
		> $(ECO_SNAPSHOT_DIR)/build.log 2>&1 || { tail -20 $(ECO_SNAPSHOT_DIR)/build.log; echo "eco-snapshot-fails: build failed"; exit 1; }
	@$(ECO_SNAPSHOT_DIR)/obj/bench +test=mreset +period_ns=$$(jq -r '.clocks[0].period_ns' $(RELEASE_DESIGN)) \
		> $(ECO_SNAPSHOT_DIR)/mreset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(ECO_SNAPSHOT_DIR)/mreset.log || ! grep -q 'lce_regs.sv.*Assertion failed' $(ECO_SNAPSHOT_DIR)/mreset.log; then \
		echo "eco-snapshot-fails: the mreset run did not fail on the snapshot assertion, see $(ECO_SNAPSHOT_DIR)/mreset.log"; exit 1; fi
	@echo "eco-snapshot-fails: $$(grep -m1 'Assertion failed' $(ECO_SNAPSHOT_DIR)/mreset.log)"
	@echo "eco-snapshot-fails: the mreset run fails on the snapshot assertion without the restart wait, as it must"

# Proof that control mutant 111 of the mutation check, bit 1 of
# u_regs.restart_count inverted at the register's output, changes no
# output: the count then runs through each group of four in another order
# but reaches 39 at the same edge. The registers as written are compared
# with the mutant over any inputs on both clocks, and with a copy whose
# wait ends one cycle early, which must fail
ECO_MUTANT_DIR = $(ECO_DIR)/mutant-proof
restart_mutant = sed -e 's/^module lce_regs (/module lce_regs_mutant (/' \
	-e "s/^      restart_count <= restart_count + 6'd1;/      restart_count <= (restart_count ^ 6'd2) + 6'd1;/" \
	-e "s/^      restart_done <= restart_count == 6'(RESTART_WAIT - 1);/      restart_done <= (restart_count ^ 6'd2) == 6'(RESTART_WAIT - 1);/" \
	$(ECO_SRC)/rtl/lce_regs.sv
restart_early = sed -e 's/^module lce_regs (/module lce_regs_mutant (/' \
	-e "s/^      restart_done <= restart_count == 6'(RESTART_WAIT - 1);/      restart_done <= restart_count == 6'(RESTART_WAIT - 2);/" \
	$(ECO_SRC)/rtl/lce_regs.sv

.PHONY: eco-mutant-proof
eco-mutant-proof: $(ECO_SRC)/.patched
	@command -v sby >/dev/null || { echo "eco-mutant-proof: sby not found"; exit 1; }
	@rm -rf $(ECO_MUTANT_DIR)
	@for case in mutant:PASS early:FAIL; do \
		name=$${case%%:*}; expected=$${case#*:}; folder=$(ECO_MUTANT_DIR)/$$name; \
		mkdir -p $$folder/formal; \
		cp $(ECO_SRC)/rtl/lce_sync.sv $(ECO_SRC)/rtl/lce_regs.sv $$folder/; \
		cp tests/formal/restart_miter.sv $$folder/formal/; \
		cp tests/formal/restart_wait.sby $$folder/; \
		if [ $$name = mutant ]; then $(restart_mutant) > $$folder/lce_regs_mutant.sv; \
		else $(restart_early) > $$folder/lce_regs_mutant.sv; fi; \
		test "$$(diff $$folder/lce_regs.sv $$folder/lce_regs_mutant.sv | grep -c '^>')" -ge 2 || \
			{ echo "eco-mutant-proof: the $$name copy was not written"; exit 1; }; \
	done
	@failed=0; \
	for case in mutant:PASS early:FAIL; do \
		name=$${case%%:*}; expected=$${case#*:}; folder=$(ECO_MUTANT_DIR)/$$name; \
		echo "eco-mutant-proof: registers against the $$name copy, expecting $$expected"; \
		(cd $$folder && sby -f restart_wait.sby > restart_wait.log 2>&1); \
		if grep -q "DONE ($$expected, rc=" $$folder/restart_wait.log; then \
			echo "eco-mutant-proof: the $$name copy ended $$expected, as it should"; \
		else \
			echo "eco-mutant-proof: the $$name copy did not end $$expected, see $$folder/restart_wait.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "eco-mutant-proof: $$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
