# Cattolica-LCE compression lane
include = "signoff/lce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lce.v"
def = "build/flow/results/asap7/lce/base/6_final.def"
gds = "build/flow/results/asap7/lce/base/6_final.gds"

# Functional, memory test included
[[mode]]
name = "func"
sdc = ["constraints/lce_func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/lce_shift.sdc"]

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

# Synthesis simplifies the matcher's candidate masks
[[retimed]]
registers = ["u_cmp_match.*"]
reason = "synthesis simplified the next state of the matcher's candidate-mask and index registers using states that the RTL never reaches; the equivalence check proves the netlist equal to the RTL at every output, and the bench passes on the synthesized and final netlists"

# Chain 7 ends on a ring register
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ring_node.*", "u_regs.*"]
to = ["scan_out"]
reason = "the rclk registers of the ring node and the register block end chain 7, in the order that stitching by location gives, so scan_out[7] comes from rclk while the functional constraints time it on mclk; with scan_en low scan_out carries no function and nothing outside reads it"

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
reason = "memory-test status from mclk, loaded as the request rises and held while it is high; rclk loads it only when its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "register copy from rclk, loaded only when the synchronized request is high and the acknowledge low, then held; mclk loads it only when its synchronized acknowledge is high"

# Bumps, one feed point each on M9, written by flow/power_sources.tcl (make power-sources)
[power]
sources.VDD = [["M9", 25.0, 25.0], ["M9", 125.0, 25.0], ["M9", 75.0, 75.0], ["M9", 175.0, 75.0]]
sources.VSS = [["M9", 75.0, 25.0], ["M9", 175.0, 25.0], ["M9", 25.0, 75.0], ["M9", 125.0, 75.0]]
