# Testbench at dictionary depth 8

# The signed-off bench keeps the lane at its default depth of 16, so this target runs a copy of it with the lane
# and the reference model both at depth 8.
BENCH_DEPTH8_DIR = build/bench-depth8
BENCH_DEPTH8_RUNS = workload raw latency codes errors backpressure mreset
BENCH_DEPTH8_RTL = $(shell jq -r '.files[]' $(RELEASE_DESIGN) 2>/dev/null)
BENCH_DEPTH8_MODELS = $(shell jq -r '.bench.files[] | select(test("(^|/)models/"))' $(RELEASE_DESIGN) 2>/dev/null)
BENCH_DEPTH8_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(RELEASE_DESIGN) 2>/dev/null)
BENCH_DEPTH8_TB = tb

.PHONY: bench-depth8

bench-depth8: $(RELEASE_DESIGN)
	@mkdir -p $(BENCH_DEPTH8_DIR)

# Copy the bench with both depths at 8
	@echo "bench-depth8: writing the bench copy in $(BENCH_DEPTH8_DIR)"
	sed -e 's/^  localparam int DEPTH = 16;$$/  localparam int DEPTH = 8;/' \
		-e 's/^  lce dut ($$/  lce #(.DEPTH(8)) dut (/' \
		$(BENCH_DEPTH8_TB)/lce_tb.sv > $(BENCH_DEPTH8_DIR)/lce_tb.sv
	@grep -q '^  localparam int DEPTH = 8;$$' $(BENCH_DEPTH8_DIR)/lce_tb.sv || \
		{ echo "bench-depth8: model depth not found in $(BENCH_DEPTH8_TB)/lce_tb.sv"; exit 1; }
	@grep -q '^  lce #(.DEPTH(8)) dut ($$' $(BENCH_DEPTH8_DIR)/lce_tb.sv || \
		{ echo "bench-depth8: lane instance not found in $(BENCH_DEPTH8_TB)/lce_tb.sv"; exit 1; }

# Model the clock gate cell by its function
	@printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $(BENCH_DEPTH8_DIR)/clock_gate_cell.sv

# Build
	@echo "bench-depth8: building"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 4 \
		--Mdir $(BENCH_DEPTH8_DIR)/obj --top-module lce_tb -o bench -Irtl -I$(BENCH_DEPTH8_TB) \
		$(BENCH_DEPTH8_DIR)/clock_gate_cell.sv $(BENCH_DEPTH8_RTL) $(BENCH_DEPTH8_TB)/lce_model_pkg.sv \
		$(BENCH_DEPTH8_DIR)/lce_tb.sv $(BENCH_DEPTH8_MODELS) > $(BENCH_DEPTH8_DIR)/build.log 2>&1 || \
		{ tail -20 $(BENCH_DEPTH8_DIR)/build.log; echo "bench-depth8: build failed"; exit 1; }

# Run each test and require its pass line
	@failed=0; \
	for run in $(BENCH_DEPTH8_RUNS); do \
		log=$(BENCH_DEPTH8_DIR)/run_$$run.log; \
		$(BENCH_DEPTH8_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_DEPTH8_PERIOD) > $$log 2>&1; \
		if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "bench-depth8: $$run passed ($$(grep -m1 '^write lines checked' $$log))"; \
		else \
			grep -m5 '^ERROR' $$log; \
			echo "bench-depth8: $$run failed, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bench-depth8: $$failed of $(words $(BENCH_DEPTH8_RUNS)) runs failed"; \
	test $$failed -eq 0

# Snapshot assertion without the restart wait

# The snapshot assertion must fail on a copy of the RTL without the restart
# wait after mrst
SNAPSHOT_DIR = build/snapshot-fails

.PHONY: snapshot-fails
snapshot-fails: design.json
	@rm -rf $(SNAPSHOT_DIR)
	@mkdir -p $(SNAPSHOT_DIR)
	@cp -r rtl tb models $(SNAPSHOT_DIR)/
	sed -i 's/^  assign copy_idle = restart_done && !req && !ack_sync;$$/  assign copy_idle = !req \&\& !ack_sync;/' \
		$(SNAPSHOT_DIR)/rtl/lce_regs.sv
	@grep -q '^  assign copy_idle = !req && !ack_sync;$$' $(SNAPSHOT_DIR)/rtl/lce_regs.sv || \
		{ echo "snapshot-fails: the restart wait was not found in lce_regs.sv"; exit 1; }
	@printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $(SNAPSHOT_DIR)/clock_gate_cell.sv
	@echo "snapshot-fails: building the bench on the copy without the restart wait"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 4 \
		--Mdir $(SNAPSHOT_DIR)/obj --top-module lce_tb -o bench -I$(SNAPSHOT_DIR)/rtl -I$(SNAPSHOT_DIR)/tb \
		$(SNAPSHOT_DIR)/clock_gate_cell.sv \
		$(addprefix $(SNAPSHOT_DIR)/,$(shell jq -r '.files[]' $(RELEASE_DESIGN) 2>/dev/null)) \
		$(SNAPSHOT_DIR)/tb/lce_model_pkg.sv $(SNAPSHOT_DIR)/tb/lce_tb.sv $(SNAPSHOT_DIR)/models/fakeregfile_128x64.v \
		> $(SNAPSHOT_DIR)/build.log 2>&1 || { tail -20 $(SNAPSHOT_DIR)/build.log; echo "snapshot-fails: build failed"; exit 1; }
	@$(SNAPSHOT_DIR)/obj/bench +test=mreset +period_ns=$$(jq -r '.clocks[0].period_ns' $(RELEASE_DESIGN)) \
		> $(SNAPSHOT_DIR)/mreset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(SNAPSHOT_DIR)/mreset.log || ! grep -q 'lce_regs.sv.*Assertion failed' $(SNAPSHOT_DIR)/mreset.log; then \
		echo "snapshot-fails: the mreset run did not fail on the snapshot assertion, see $(SNAPSHOT_DIR)/mreset.log"; exit 1; fi
	@echo "snapshot-fails: $$(grep -m1 'Assertion failed' $(SNAPSHOT_DIR)/mreset.log)"
	@echo "snapshot-fails: the mreset run fails on the snapshot assertion without the restart wait, as it must"
