# Cattolica-LCE compression lane: what both speed grades share
# Each grade's configuration includes its limits and this file, and gives
# its design description, files and the mclk period of its constraints

# Functional, memory test included
[[mode]]
name = "func"
sdc = ["constraints/lce_func.sdc"]
vars = { LCE_MCLK_PERIOD = "$mclk_period" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/lce_shift.sdc"]
vars = { LCE_MCLK_PERIOD = "$mclk_period" }

# Register files, timed from a copy of the kit Liberty without its power groups
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/macro/fakeregfile_128x64.lib"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, so the chains exist only in the layout"

# Rebuilt lines always have four beats
[[allow]]
what = "constant_output"
names = ["hr_beats"]
reason = "the host read stream keeps the common beat-count field, which is always 3 because every rebuilt line has four beats"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch between the last mclk flip-flop of chain 7 and the ring's rclk registers that end the chain, so that shift passes each bit once whatever the skew between the two clocks"

# Chain 7 ends on a ring register
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the rclk registers end chain 7, the ring node's last, so scan_out[7] comes from rclk while the functional constraints time it on mclk; with scan_en low scan_out carries no function and nothing outside reads it"

# Resets
[[crossing]]
scheme = "reset"
from = ["mrst_n", "rrst_n"]
reason = "each reset pin is asynchronous and enters a two-flop synchronizer in its own clock domain, whose output resets that domain synchronously"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req"]
reason = "request of the four-phase loop from mclk, taken into rclk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge of the four-phase loop from rclk, taken into mclk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*"]
reason = "memory-test status and line counts from mclk, loaded as the request rises and held while it is high; after a reset of mclk they stay unchanged, with the request low, for 40 mclk cycles, which with mclk at 800 MHz and rclk from 75 MHz to 125 MHz, or mclk at 900 MHz and rclk from 84 MHz to 125 MHz, is longer than the rclk side takes to see the request low and drop its acknowledge, so no bit changes while rclk can capture (a testbench assertion checks this); rclk loads them only when its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "register copy from rclk, loaded only when the synchronized request is high and the acknowledge low, then held; mclk loads it only when its synchronized acknowledge is high"

# Spare cells are placed into the flow's routed layout by stages of their own
[frozen]
start = "build/flow/results/asap7/lce/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the added cells are the spare cells, in clusters for later metal-only fixes (spare_<cluster>_<function><n>): every input is tied to its own cluster's tie cell, every output is unconnected, the flip-flops are on no clock tree and no scan chain, and each is dont_touch; no start cell is moved, resized or removed"

# Bumps, a feed point on each M9 strap under the pad, written by flow/power_sources.tcl (make power-sources)
[power]
to_ns = "workload_end_ns"
sources.VDD = [["M9", 17.5, 25.0], ["M9", 20.0, 25.0], ["M9", 22.5, 25.0], ["M9", 25.0, 25.0], ["M9", 27.5, 25.0], ["M9", 30.0, 25.0], ["M9", 32.5, 25.0], ["M9", 117.5, 25.0], ["M9", 120.0, 25.0], ["M9", 122.5, 25.0], ["M9", 125.0, 25.0], ["M9", 127.5, 25.0], ["M9", 130.0, 25.0], ["M9", 132.5, 25.0], ["M9", 67.5, 75.0], ["M9", 70.0, 75.0], ["M9", 72.5, 75.0], ["M9", 75.0, 75.0], ["M9", 77.5, 75.0], ["M9", 80.0, 75.0], ["M9", 82.5, 75.0], ["M9", 167.5, 75.0], ["M9", 170.0, 75.0], ["M9", 172.5, 75.0], ["M9", 175.0, 75.0], ["M9", 177.5, 75.0], ["M9", 180.0, 75.0], ["M9", 182.5, 75.0]]
sources.VSS = [["M9", 67.5, 25.0], ["M9", 70.0, 25.0], ["M9", 72.5, 25.0], ["M9", 75.0, 25.0], ["M9", 77.5, 25.0], ["M9", 80.0, 25.0], ["M9", 82.5, 25.0], ["M9", 167.5, 25.0], ["M9", 170.0, 25.0], ["M9", 172.5, 25.0], ["M9", 175.0, 25.0], ["M9", 177.5, 25.0], ["M9", 180.0, 25.0], ["M9", 182.5, 25.0], ["M9", 17.5, 75.0], ["M9", 20.0, 75.0], ["M9", 22.5, 75.0], ["M9", 25.0, 75.0], ["M9", 27.5, 75.0], ["M9", 30.0, 75.0], ["M9", 32.5, 75.0], ["M9", 117.5, 75.0], ["M9", 120.0, 75.0], ["M9", 122.5, 75.0], ["M9", 125.0, 75.0], ["M9", 127.5, 75.0], ["M9", 130.0, 75.0], ["M9", 132.5, 75.0]]
