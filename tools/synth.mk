# Synthesis and equivalence targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_DEPTH ?=
MACRO_LIB := build/macro/fakeregfile_128x64.lib
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL sources as design.json lists them, without models
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)

# Slow corner libraries, RVT first, then the macro
SYNTH_LIBS := $(foreach vt,RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(MACRO_LIB)

# Candidate netlist of the equivalence check and its working folder
EQ_NETLIST ?= $(SYNTH_DIR)/lce.v
EQ_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))
EQ_WORK = $(abspath $(shell mkdir -p build && realpath build))/equivalence/$(EQ_NAME)

.PHONY: synth equivalence macro-liberty

macro-liberty: $(MACRO_LIB)

$(MACRO_LIB): scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $(dir $@)

synth: $(SYNTH_DIR)/lce.v

$(SYNTH_DIR)/lce.v: tools/synth.tcl $(SYNTH_SOURCES) constraints/lce_func.sdc $(MACRO_LIB) $(wildcard design.json)
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no rtl/ files in design.json"; exit 1; }
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	{ gatesyn tools/synth.tcl out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) depth=$(SYNTH_DEPTH) \
		$(SYNTH_SOURCES) 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0 && test -s $@

# Reference without scan_out, which the stitched chains drive
$(SYNTH_DIR)/ref.v: $(SYNTH_SOURCES) $(MACRO_LIB)
	mkdir -p $(SYNTH_DIR)
	gatesyn ref --top lce $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(if $(SYNTH_DEPTH),-G DEPTH=$(SYNTH_DEPTH)) --remove-port scan_out \
		--findings $(SYNTH_DIR)/ref.found -o $@ $(SYNTH_SOURCES)

# Prove a netlist equal to the RTL: make equivalence EQ_NETLIST=build/place/lce.v
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/ref.v
	tclsh tools/eqcheck/job.tcl $(EQ_WORK) $(SYNTH_DIR)/ref.v $(EQ_NETLIST) $(SYNTH_DIR)/stages
	cd $(EQ_WORK) && eqcheck --config job.yaml
