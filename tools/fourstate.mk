# Four-state reset check

RESET_CHECK_DIR = build/reset-check
RESET_CHECK_RUNS = ring mreset march
RESET_CHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CHECK_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(RELEASE_DESIGN))

.PHONY: reset-check

# Run bench runs in poppy's four-state simulation, where every register and memory word starts unknown; the bench
# fails a run on any unknown output after reset, and a run passes only when its last line is BENCH PASS
reset-check: $(RELEASE_DESIGN)
	@mkdir -p $(RESET_CHECK_DIR)
	@failed=0; \
	for run in $(RESET_CHECK_RUNS); do \
		echo "reset-check: $$run"; \
		poppy sim $(RESET_CHECK_CELLS) $$(jq -r '.files[]' $(RELEASE_DESIGN)) $$(jq -r '.bench.files[]' $(RELEASE_DESIGN)) \
			--top lce_tb +test=$$run +period_ns=$(RESET_CHECK_PERIOD) > $(RESET_CHECK_DIR)/$$run.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(RESET_CHECK_DIR)/$$run.log)" != "BENCH PASS" ]; then \
			echo "reset-check: $$run failed, see $(RESET_CHECK_DIR)/$$run.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "reset-check: $$(( $(words $(RESET_CHECK_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
