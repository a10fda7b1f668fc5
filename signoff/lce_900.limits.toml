# Cattolica-LCE compression lane, DDR5-7200 speed grade: the specification's limits
# with mclk at 900 MHz; the port budgets outside stay as at 800 MHz, because the
# top's flip-flop delays, setup, uncertainty and wires don't shrink with the clock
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
# 3 mW per macro at 800 MHz, scaled with the clock to 900 MHz
macro_mw.fakeregfile_128x64 = 3.375
# Flip-chip bumps on a 50 um grid from 25 um in at the lower left, VDD and
# VSS alternating; each is fed on the seven M9 straps under its 16 um pad
sources.VDD = [["M9", 17.5, 25.0], ["M9", 20.0, 25.0], ["M9", 22.5, 25.0], ["M9", 25.0, 25.0], ["M9", 27.5, 25.0], ["M9", 30.0, 25.0], ["M9", 32.5, 25.0], ["M9", 117.5, 25.0], ["M9", 120.0, 25.0], ["M9", 122.5, 25.0], ["M9", 125.0, 25.0], ["M9", 127.5, 25.0], ["M9", 130.0, 25.0], ["M9", 132.5, 25.0], ["M9", 67.5, 75.0], ["M9", 70.0, 75.0], ["M9", 72.5, 75.0], ["M9", 75.0, 75.0], ["M9", 77.5, 75.0], ["M9", 80.0, 75.0], ["M9", 82.5, 75.0], ["M9", 167.5, 75.0], ["M9", 170.0, 75.0], ["M9", 172.5, 75.0], ["M9", 175.0, 75.0], ["M9", 177.5, 75.0], ["M9", 180.0, 75.0], ["M9", 182.5, 75.0]]
sources.VSS = [["M9", 67.5, 25.0], ["M9", 70.0, 25.0], ["M9", 72.5, 25.0], ["M9", 75.0, 25.0], ["M9", 77.5, 25.0], ["M9", 80.0, 25.0], ["M9", 82.5, 25.0], ["M9", 167.5, 25.0], ["M9", 170.0, 25.0], ["M9", 172.5, 25.0], ["M9", 175.0, 25.0], ["M9", 177.5, 25.0], ["M9", 180.0, 25.0], ["M9", 182.5, 25.0], ["M9", 17.5, 75.0], ["M9", 20.0, 75.0], ["M9", 22.5, 75.0], ["M9", 25.0, 75.0], ["M9", 27.5, 75.0], ["M9", 30.0, 75.0], ["M9", 32.5, 75.0], ["M9", 117.5, 75.0], ["M9", 120.0, 75.0], ["M9", 122.5, 75.0], ["M9", 125.0, 75.0], ["M9", 127.5, 75.0], ["M9", 130.0, 75.0], ["M9", 132.5, 75.0]]

# Functional clocks
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 1.111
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

# The 800 MHz grade's outline, 197.64 um by 98.82 um, kept so that the
# grade drops into the same place in the chip floorplan
[[goal]]
figure = "die_area_um2"
min = 19500
max = 19531
