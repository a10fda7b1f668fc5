# Scan shift simulation

SCAN_DIR = build/scan-shift
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

# Take the kit's cell models, and SLVT copies made at run time
# The platform's empty.v gives the tap, filler and decap cells, which the kit's models lack
SCAN_KIT_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_CELLS = $(SCAN_KIT_CELLS) $(patsubst %.v,$(SCAN_DIR)/cells/%_slvt.v,$(notdir $(SCAN_KIT_CELLS)))

# Trace: $(call scan_trace,DATABASE,CHAIN FILE,LOG)
scan_trace = SCAN_ODB=$(1) SCAN_CHAINS=$(2) $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_splash \
	scripts/scan_chains.tcl > $(3) 2>&1

# Simulation: $(call scan_sim,NETLIST,CHAIN FILE,LOG)
scan_sim = poppy sim $(SCAN_CELLS) models/fakeregfile_128x64.v $(1) tb/lce_scan_tb.sv --top lce_scan_tb \
	-nospecify --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	+chains=$(2) > $(3) 2>&1

.PHONY: scan-shift scan-shift-fails scan-cells

# The kit ships RVT models only, so the SLVT cells are modelled by a copy
# under their own names, without the shared primitives
scan-cells:
	@mkdir -p $(SCAN_DIR)/cells
	@for file in $(SCAN_KIT_CELLS); do \
		sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
			$$file > $(SCAN_DIR)/cells/$$(basename $$file .v)_slvt.v || exit 1; \
	done

scan-shift: scan-cells

# Check the inputs
	@for input in $(SCAN_ODB) $(SCAN_NETLIST); do \
		test -s $$input || { echo "scan-shift: $$input is missing"; exit 1; }; \
	done

# Trace the chains in the layout
	@echo "scan-shift: tracing the chains in $(SCAN_ODB)"
	@$(call scan_trace,$(SCAN_ODB),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/trace.log) || \
		{ grep -v '^scan_chains: chain' $(SCAN_DIR)/trace.log | tail -20; echo "scan-shift: chain trace failed"; exit 1; }
	@grep '^scan_chains: ' $(SCAN_DIR)/trace.log

# Shift through every chain of the netlist
	@echo "scan-shift: simulating $(SCAN_NETLIST)"
	@start=$$(date +%s); \
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/sim.log); \
	status=$$?; \
	echo "scan-shift: simulator took $$(( $$(date +%s) - start )) s, compile and run"; \
	grep -E '^(chain|FAIL|shifting|SCAN)' $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/sim.log)" != "SCAN SHIFT PASS" ]; then \
		tail -n 5 $(SCAN_DIR)/sim.log; \
		echo "scan-shift: failed with exit code $$status, see $(SCAN_DIR)/sim.log"; \
		exit 1; \
	fi
	@echo "scan-shift: every chain shifts in $(SCAN_NETLIST)"

# Open one chain, then require both the trace and the simulation to name it
SCAN_BROKEN_DIR = $(SCAN_DIR)/broken

scan-shift-fails: scan-cells
	@mkdir -p $(SCAN_BROKEN_DIR)
	@echo "scan-shift-fails: opening chain 3 in a copy of $(SCAN_ODB)"
	@SCAN_ODB=$(SCAN_ODB) SCAN_BROKEN_ODB=$(SCAN_BROKEN_DIR)/lce.odb SCAN_BROKEN_NETLIST=$(SCAN_BROKEN_DIR)/lce.v \
		$(PNR_EXE) -threads $(PNR_THREADS) -exit -no_splash tests/cases/scan_chain_break.tcl \
		> $(SCAN_BROKEN_DIR)/break.log 2>&1 || { tail -20 $(SCAN_BROKEN_DIR)/break.log; exit 1; }
	@grep '^scan_chain_break: opened' $(SCAN_BROKEN_DIR)/break.log

# The trace must refuse the opened chain
	@if $(call scan_trace,$(SCAN_BROKEN_DIR)/lce.odb,$(SCAN_BROKEN_DIR)/chains.txt,$(SCAN_BROKEN_DIR)/trace.log); then \
		echo "scan-shift-fails: the trace passed an open chain"; exit 1; fi
	@grep '^scan_chains: FAIL chain 3 is open at SI of ' $(SCAN_BROKEN_DIR)/trace.log || \
		{ tail -20 $(SCAN_BROKEN_DIR)/trace.log; echo "scan-shift-fails: the trace did not name chain 3"; exit 1; }
	@test ! -e $(SCAN_BROKEN_DIR)/chains.txt || { echo "scan-shift-fails: the trace wrote a chain file"; exit 1; }

# The simulation must fail chain 3 alone, with the chains of the whole layout
	@$(call scan_trace,$(SCAN_ODB),$(SCAN_BROKEN_DIR)/chains_whole.txt,$(SCAN_BROKEN_DIR)/trace_whole.log) || \
		{ tail -20 $(SCAN_BROKEN_DIR)/trace_whole.log; echo "scan-shift-fails: chain trace failed"; exit 1; }
	@if $(call scan_sim,$(SCAN_BROKEN_DIR)/lce.v,$(SCAN_BROKEN_DIR)/chains_whole.txt,$(SCAN_BROKEN_DIR)/sim.log); then \
		echo "scan-shift-fails: the simulator passed an open chain"; exit 1; fi
	@grep '^FAIL chain 3: ' $(SCAN_BROKEN_DIR)/sim.log || \
		{ tail -20 $(SCAN_BROKEN_DIR)/sim.log; echo "scan-shift-fails: the simulation did not name chain 3"; exit 1; }
	@test $$(grep -c '^FAIL chain' $(SCAN_BROKEN_DIR)/sim.log) -eq 1 || \
		{ grep '^FAIL chain' $(SCAN_BROKEN_DIR)/sim.log; echo "scan-shift-fails: more chains failed than the open one"; exit 1; }
	@echo "scan-shift-fails: the trace and the simulation both reject the open chain 3, as they should"
