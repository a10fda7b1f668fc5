# Cattolica-LCE compression lane: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling of twice that
cells = 100000

[limits]
size_ratio = 1.0
# 3% per rail at 1.25 times the peak workload's power; static drop is
# linear in load current, so 3 / 1.25 = 2.4% at the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Functional clocks
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Host side: write lines in, rebuilt lines out
[[timing.port]]
name = ["hw_*", "hr_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.600]

# Memory side: compressed lines in and out
[[timing.port]]
name = ["mr_*", "mw_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.500]

# Register ring on rclk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Scan shift: scan ports and every other timed port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one line per four cycles in each direction at once
[[goal]]
figure = "bench_write_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_read_cycles_per_line"
max = 4.0

# The same on raw lines, which use every buffer port each cycle
[[goal]]
figure = "bench_raw_write_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_raw_read_cycles_per_line"
max = 4.0

# Read latency without contention, first compressed beat in to first rebuilt beat out
[[goal]]
figure = "bench_read_latency_cycles"
max = 12
