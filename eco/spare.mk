# Spare cells in the routed layout
#
# The stages below start from the flow's final database and run in a flow
# variant of their own. Clusters of spare cells are placed for coverage of
# every register, created on free sites with every placed cell locked, their
# tie nets routed, and the fill made again. The function, the constraints
# and the clock trees do not change.

SPARE_DIR = build/spare
SPARE_RESULTS = $(FLOW_WORK)/results/asap7/lce/spare
SPARE_REPORTS = $(FLOW_WORK)/reports/asap7/lce/spare
SPARE_START_DEF = $(FLOW_RESULTS)/6_final.def
SPARE_MIX = eco/spare_mix.txt
# Spares that a later fix has used; each one is then judged as a cell of the
# function. Release 1.3 uses none
export SPARE_USED = $(CURDIR)/eco/spares_used.txt

# Coverage: every register within 25 um of a cluster (Manhattan, cell origin
# to the mean of the cluster's cell origins); clusters are added where a
# register is over 22 um from a planned point, since placed cells move the
# centre; the first points lie on a grid of about 20 um
SPARE_SETTINGS = SPARE_MIX=$(CURDIR)/$(SPARE_MIX) SPARE_GRID=20 SPARE_BOUND=25 SPARE_AIM=22

# The released layout is the spare layout from here on
RELEASE_RESULTS = $(SPARE_RESULTS)

SPARE_FLOW = $(FLOW) FLOW_VARIANT=spare SPARE_START_ODB=../base/6_final.odb $(SPARE_SETTINGS)

SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: spare-insert spare-route spare-fill spare-final spare-check spare-histogram

# The flow's final DEF and database come with its GDS
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds

# Layout stages, each from the database that the one before saved
$(SPARE_RESULTS)/spare.sdc: constraints/lce_func.sdc
	mkdir -p $(SPARE_RESULTS)
	cp $< $@

spare-insert: $(SPARE_RESULTS)/s1_insert.odb
spare-route: $(SPARE_RESULTS)/s2_route.odb
spare-fill: $(SPARE_RESULTS)/5_route.odb
spare-final: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/s1_insert.odb: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.odb flow/spare_insert.tcl $(SPARE_MIX) \
		$(SPARE_RESULTS)/spare.sdc
	rm -f $@
	$(SPARE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_insert.tcl RUN_LOG_NAME_STEM=s1_insert
	test -s $@

$(SPARE_RESULTS)/s2_route.odb: $(SPARE_RESULTS)/s1_insert.odb flow/spare_route.tcl
	rm -f $@
	$(SPARE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_route.tcl RUN_LOG_NAME_STEM=s2_route
	test -s $@

$(SPARE_RESULTS)/5_route.odb: $(SPARE_RESULTS)/s2_route.odb flow/spare_finish.tcl
	rm -f $@
	$(SPARE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_finish.tcl RUN_LOG_NAME_STEM=s3_fill
	test -s $@

# Extraction, final reports and GDS, by the flow's own final stage
$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/5_route.odb flow/final_layers.tcl flow/final_reports.tcl flow/cts_reports.tcl
	$(SPARE_FLOW) do-final do-gds

$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.v: $(SPARE_RESULTS)/6_final.gds

# Cell functions of the layout before the spares, from which the mix is set
spare-histogram: $(SPARE_START_DEF)
	python3 scripts/spares.py histogram --def $(SPARE_START_DEF) --rows 30

# The spare check on the final layout, with the nets whose wiring differs
# from the start, then its failing cases: one unused spare's input left
# floating, the clusters around one register taken out, and a list of used
# spares that names a spare flip-flop, which the chain trace must then find
# on no chain
SPARE_CHECK = python3 scripts/spares.py check --mix $(SPARE_MIX) --lef $(SPARE_LEFS)
SPARE_FAILS = $(SPARE_DIR)/check-fails

spare-check: $(SPARE_RESULTS)/6_final.def $(SPARE_START_DEF) $(SPARE_MIX) eco/spares_used.txt scripts/spares.py
	@mkdir -p $(SPARE_DIR) $(SPARE_FAILS)
	$(SPARE_CHECK) --used eco/spares_used.txt --def $(SPARE_RESULTS)/6_final.def | tee $(SPARE_DIR)/check.txt
	python3 scripts/spares.py rerouted --start $(SPARE_START_DEF) --def $(SPARE_RESULTS)/6_final.def | tee $(SPARE_DIR)/rerouted.txt
	@python3 scripts/spares.py float-input --def $(SPARE_RESULTS)/6_final.def --out $(SPARE_FAILS)/floating.def \
		> $(SPARE_FAILS)/floating.txt
	@cat $(SPARE_FAILS)/floating.txt
	@if $(SPARE_CHECK) --used eco/spares_used.txt --def $(SPARE_FAILS)/floating.def > $(SPARE_FAILS)/floating.log 2>&1; then \
		echo "spare-check: the check passed a DEF with a floating spare input"; exit 1; fi
	@grep "FAIL $$(awk '{ print $$3 }' $(SPARE_FAILS)/floating.txt) input $$(awk '{ print $$5 }' $(SPARE_FAILS)/floating.txt) is not connected" \
		$(SPARE_FAILS)/floating.log || { tail $(SPARE_FAILS)/floating.log; echo "spare-check: the floating input was not named"; exit 1; }
	@python3 scripts/spares.py uncover --def $(SPARE_RESULTS)/6_final.def --out $(SPARE_FAILS)/uncovered.def \
		> $(SPARE_FAILS)/uncovered.txt
	@cat $(SPARE_FAILS)/uncovered.txt
	@if $(SPARE_CHECK) --used eco/spares_used.txt --show 0 --def $(SPARE_FAILS)/uncovered.def > $(SPARE_FAILS)/uncovered.log 2>&1; then \
		echo "spare-check: the check passed a DEF with a register beyond 25 um"; exit 1; fi
	@grep -F "FAIL register $$(awk '{ print $$3 }' $(SPARE_FAILS)/uncovered.txt) is " $(SPARE_FAILS)/uncovered.log || \
		{ tail $(SPARE_FAILS)/uncovered.log; echo "spare-check: the far register was not named"; exit 1; }
	@flop=$$(grep -m1 -o -- '- spare_c[0-9][0-9]_sdfh0 ' $(SPARE_RESULTS)/6_final.def | awk '{ print $$2 }'); \
	test -n "$$flop" || { echo "spare-check: no spare flip-flop in the layout"; exit 1; }; \
	echo "$$flop" > $(SPARE_FAILS)/used_flop.txt; \
	if SPARE_USED=$(CURDIR)/$(SPARE_FAILS)/used_flop.txt $(call scan_trace,$(RELEASE_RESULTS)/6_final.odb,$(SPARE_FAILS)/chains.txt,$(SPARE_FAILS)/trace.log); then \
		echo "spare-check: the chain trace passed a used spare flip-flop that is on no chain"; exit 1; fi; \
	grep "^scan_chains: FAIL 1 flops are on no chain, such as $$flop" $(SPARE_FAILS)/trace.log || \
		{ tail $(SPARE_FAILS)/trace.log; echo "spare-check: the chain trace did not name $$flop"; exit 1; }
	@echo "spare-check: the check rejects a floating spare input and a register beyond 25 um, and the chain trace a used spare flip-flop on no chain, as they should"
