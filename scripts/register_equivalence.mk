# Register comparison of the final netlist with the RTL

# Rules below name the flow's results, so the Makefile sets them first
ifeq ($(FLOW_RESULTS),)
$(error scripts/register_equivalence.mk is included before FLOW_RESULTS is set)
endif

REGEQ_DIR = build/register-equivalence
REGEQ_NETLIST = $(RELEASE_RESULTS)/6_final.v
REGEQ_JOBS ?= 4
REGEQ_TIME_LIMIT ?= 600

# Liberty functions are the same at every corner, so the slow corner serves
REGEQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGEQ_SEQUENTIAL_LIBS = $(foreach vt,RVT SLVT,$(REGEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
REGEQ_COMBINATIONAL_LIBS = $(foreach vt,RVT SLVT, \
	$(REGEQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(REGEQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(REGEQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(REGEQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# scan_out ends the chains in the netlist and is tied low in the RTL, so it is left out
REGEQ_COMPARE = python3 scripts/register_equivalence.py compare --design $(RELEASE_DESIGN) --macro-lib $(MACRO_LIB) \
	--sequential-libs $(REGEQ_SEQUENTIAL_LIBS) --combinational-libs $(REGEQ_COMBINATIONAL_LIBS) \
	--hold scan_en=0 --ignore-output scan_out --jobs $(REGEQ_JOBS) --time-limit $(REGEQ_TIME_LIMIT)

# Matcher flip-flop whose D input is inverted in the failing case
REGEQ_BROKEN = u_cmp_match.decide_group_full[2][1]
REGEQ_BROKEN_DIR = $(REGEQ_DIR)/broken

.PHONY: register-equivalence register-equivalence-fails

register-equivalence: $(MACRO_LIB) $(RELEASE_DESIGN)
	@$(REGEQ_COMPARE) --netlist $(REGEQ_NETLIST) --out $(REGEQ_DIR)

# Invert the D input of one matcher flip-flop in a copy, then require the comparison to fail on it
register-equivalence-fails: $(MACRO_LIB)
	@mkdir -p $(REGEQ_BROKEN_DIR)
	@python3 scripts/register_equivalence.py invert-data --netlist $(REGEQ_NETLIST) --register '$(REGEQ_BROKEN)' \
		--inverter INVx1_ASAP7_75t_R --output $(REGEQ_BROKEN_DIR)/6_final.v
	@{ $(REGEQ_COMPARE) --netlist $(REGEQ_BROKEN_DIR)/6_final.v --out $(REGEQ_BROKEN_DIR); \
		echo $$? > $(REGEQ_BROKEN_DIR)/status; } | tee $(REGEQ_BROKEN_DIR)/compare.log
	@if [ "$$(cat $(REGEQ_BROKEN_DIR)/status)" = 0 ]; then \
		echo "register-equivalence-fails: the comparison passed a netlist with an inverted D input"; exit 1; fi
	@grep -qxF 'register-equivalence: different register $(REGEQ_BROKEN)' $(REGEQ_BROKEN_DIR)/compare.log || \
		{ echo "register-equivalence-fails: the comparison failed without naming $(REGEQ_BROKEN)"; exit 1; }
	@echo "register-equivalence-fails: the comparison names $(REGEQ_BROKEN) as different, as it should"
