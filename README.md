# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros, with a
power grid fed from flip-chip bumps. One layout serves two speed grades of the controller: mclk at 800 MHz (DDR5-6400)
and at 900 MHz (DDR5-7200), in the same outline, bumps, pin order and macro placement. Two read-only ring registers
count raw and poisoned lines, and 1,039 spare cells in 53 clusters let a fix found later be made in metal and vias
alone. Release 1.4 is commit `f075c7c`, signed off at both grades in run `r22-release-1.4`.

![Lane with its spare cells, run r22-release-1.4](doc/layout.png)

*Layout of release 1.4, drawn by `make picture` from the final DEF of release run `r22-release-1.4`, without fill and
signal wires: the four macro pairs under their buses on the north edge, the eight bump landings as groups of M9
straps, the ring, scan, clock and reset pins on the south edge, and each of the 53 spare clusters marked by a dark box
1.5 um round its cells.*

## Release 1.4

Release 1.4 mends the admission of lines on the two inbound streams. A line on `hw_` or `mr_` whose first beat the
lane has taken now always completes without waiting for buffer space: inside a line ready is low for at most one
cycle in a row ("Cattolica-LCE interface", section "Backpressure"). In release 1.3 a line of one to three beats that
took the last free slot of its buffer let the next line's first beat in before that line had a slot. The line then
waited with ready low until the far side freed a slot, and a neighbour that relies on a started line completing could
deadlock with the lane. Each ingress now admits a new line only when the tracker's registered count of reserved slots,
the lines that hold no slot yet and the new line fit in the buffer's 32 slots ("Cattolica-LCE lane plan", section "Line
buffers"). Throughput stays at one line every four cycles in each direction, the read latency at 10 cycles, and each
buffer holds 32 lines.

The mend adds 106 and 158 cells after synthesis to the two ingress units, 6-bit adders and compares among them, far
more than the spare clusters near them hold, so release 1.4 is a new layout. The flow lays out the whole RTL,
with release 1.2's line counters now in its sources, and the spare stages place the spares into the routed layout
again. The outline, pins, grid, bumps and macro placement are the same as release 1.3's, and the abstract's PIN blocks
have the same digest (`make lef-pins`); the placement, the clock trees, the routing and so the base layers are new.
The ECO build of releases 1.2 and 1.2.1, into whose layout release 1.3 placed its spares (`eco/eco.mk`, its patches
in `eco/`, `flow/eco_*.tcl`, `scripts/eco_patch.py` and the register comparison), stays in the tree outside the build
and the test command, and runs at release 1.3's commit: `git checkout 0fef95c` and `make signoff`.

## Sign-off of release 1.4

`make signoff` on a fresh clone of commit `f075c7c` (run `r22-release-1.4`) built the layout and its spares, and ran
the sign-off command on the GDS twice, with `signoff/lce.toml` at 800 MHz and with `signoff/lce_900.toml` at 900 MHz,
each with a `[frozen]` table against the layout before the spares. Both verdicts are **SIGNOFF PASS**: 29 checks
passed at each grade, with antenna, rebuilt, levels, faults and record not applicable (the run wrote the record's
figures into `runs/signoff.csv`), and `signoff/pending` has no row. The frozen check found 1,039 cells added, none
removed, resized or moved, and 245 nets rerouted (the 106 tie nets and 139 others). The rtl check proved 9,951 of
9,951 registers' next states, 9,950 registers' clocks and resets and 1,168 macro inputs equal to the RTL at each
grade. Every figure below comes from that run and that commit. The project's own checks all passed in the same
run: the snapshot assertion failing without the restart wait, the spare check with its three failing cases, the
four-state reset check, the scan shift through all eight chains and its failing case on an open chain, the floorplan
and chain check on the spare layout, the SLVT share (7.7%), the utilization at freeze (48.01%), all 26 views with
their checks, the abstract's 650 pins against release 1.3's, and the IR reports and bump currents of both grades.
The test command (`.ci/run` with an empty `HOME`) then passed on the same clone, 14 steps in 15.2 minutes.

After the run the bench's backpressure run gained `line_rates`, which sends lines of each length from one to four
beats at full rate in both directions with both outputs ready: every length leaves at 4.0 cycles a line in each
direction (4.010 and 4.019 for short write lines over the measured window, whose ends short lines can move by up to
two cycles). The test command runs it; the release run's bench did not hold it.

What the verdicts leave unchecked or sample, and what is open:

- The utilization at RTL freeze is checked with the frozen netlist's sums (48.01%). The RTL as it is now synthesizes
  to 49,337 cells (6,858.6 um2), 48.77% of the same floorplan, above the 47.5 to 48.5% that the check holds the freeze
  to, because of release 1.2's counters and this release's mend.
- Four mutants survive the mutation check. The packer's first-beat flag at `line_beat` 3 (`make mutant-proof`), bit 1
  of `u_regs.restart_count` inverted (`make restart-mutant-proof`), and, new in this release, the shift of the read
  ingress's input stage and `alloc_ok` of the compressed-read buffer held at 1 (`make ingress-mutant-proof`): with the
  mend the stage never holds more than one beat and `alloc_ok` is high wherever it is read. Each proof compares the
  unit as written with the mutant over any inputs and fails on a broken copy. The ingress proof models the tracker's
  reserved count, because the real tracker left it undecided after 10 minutes, and takes from the tracker, unproved,
  that a read never ends while no slot is reserved. No bench run can tell these mutants apart.
- The input stage of each ingress keeps the two entries behind its head register that the plan's architecture gives
  it, 596 flip-flops in the two units, which the mend leaves unused (the ingress proof shows the stage never holds a
  second beat). Removing them changes the architecture and was not done in this release.
- The spares are unused, so no check has timed them; the plan's list of what a later metal-only fix must show is
  untried until a fix is made.
- The bench's fill tests expect exactly 65 lines held in each direction after raw-line leads; the interface gives at
  least 65.
- DRC runs the deck on 40 of the die's 200 windows in each run. 49,231 markers lie in rules that stock blocks break
  too, and are not judged.
- The macros' power and layout are the specification's 3 mW at 800 MHz (3.375 mW at 900 MHz) and their LEF, so power
  and IR drop are estimates, and LVS takes the macros as their LEF pins.
- The rtl check counts 9,951 registers for next states and 9,950 for clocks and resets; the one more is likely the
  lockup latch `scan_lockup_7`, which was not shown. It compares with `scan_en` at 0 and leaves the eight `scan_out`
  outputs out; the chains are checked by the scan shift simulation.
- An `rrst_n` pulse of one or two `rclk` cycles, shorter than the integration notes allow, can leave the copy loop
  with two requests in flight until the next reset. The bench applies the 3-cycle minimum and longer. The copy loop's
  waits are sized for `rclk` at 75 to 125 MHz (84 to 125 MHz at 900 MHz); slower clocks were not simulated.
- The scan shift simulation has no cell delays, so the lockup latch is checked for function only.
- Hold at FF is +9.5 ps in both modes, on a scan input of the matcher (`u_cmp_match.stored_number[1][2]`). It is
  met, but thin.
- Shift-mode timing at a top needs the clock gate change that the integration notes give, and the shift Liberty models
  are written with the kit's clock gate arcs.
- The two SPEF views are equal, because the kit's extraction rules hold one model. The Liberty models leave out the
  exceptions that name a path, which the integration notes list. Pin access to the abstract from a top level was not
  tried.

| Target | Specification | 800 MHz grade | 900 MHz grade | Run |
|---|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +195.4 ps at SS, TNS 0 everywhere | WNS +56.4 ps at SS, TNS 0 everywhere | `r22-release-1.4` |
| Hold, routed | no negative slack in either mode at any corner | +9.5 ps at FF in both modes | +9.5 ps at FF in both modes | `r22-release-1.4` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r22-release-1.4` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r22-release-1.4` |
| Read latency without contention | 12 cycles at most | 10 | 10 | `r22-release-1.4` |
| Ready inside a started line | a started line always completes ("Backpressure") | low for 1 cycle in a row at most, in every bench run | the same | `r22-release-1.4` |
| Standard cells | about 50,000 (ceiling 100,000) | 49,337 synthesized, 55,843 placed with scan, tree, repair and 1,039 spares | the same layout | `r22-release-1.4` |
| Spare cells | a cluster within 25 um of every register; no placed cell moved, resized or removed | 1,039 in 53 clusters, farthest register 20.8 um; 1,039 cells added, 0 removed, 0 resized, 0 moved, 245 nets rerouted | the same layout | `r22-release-1.4` |
| SLVT share | 25% of cells at most | 7.7% | the same layout | `r22-release-1.4` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.01% at freeze, 56.0% routed | the same layout | `r22-release-1.4` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.78%, VSS 1.32% at 47.4 mW | VDD 2.00%, VSS 1.48% at 53.2 mW | `r22-release-1.4` |
| Scan | eight chains | eight, 1,243 to 1,244 flip-flops, each shifts in the final netlist; the 106 unused spare flip-flops on none | the same layout | `r22-release-1.4` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 opens and shorts | the same layout | `r22-release-1.4` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | the same layout | `r22-release-1.4` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 28 of 30 and 18 of 20, the four others proved harmless | the same | `r22-release-1.4` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | passes | `r22-release-1.4` |
| Four-state reset check | no unknown output after reset | 3 runs pass | the same netlist | `r22-release-1.4` |
| Equivalence to the RTL | every register proved | rtl check: 9,951 of 9,951 registers, 1,168 of 1,168 macro inputs | the same | `r22-release-1.4` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | SIGNOFF PASS, 29 checks passed, none open | `r22-release-1.4` |

| Mode | Corner | WNS at 800 MHz (ps) | WNS at 900 MHz (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +195.4 | +56.4 | 0 | +35.3 |
| functional | TT | +320.9 | +181.9 | 0 | +19.6 |
| functional | FF, 0.77 V, 0 C | +380.3 | +241.3 | 0 | +9.5 |
| scan shift | SS | +4,734.0 | +4,734.0 | 0 | +35.3 |
| scan shift | TT | +4,816.1 | +4,816.1 | 0 | +19.6 |
| scan shift | FF | +4,858.1 | +4,858.1 | 0 | +9.5 |

| Layout figure | 800 MHz grade | 900 MHz grade |
|---|---|---|
| Cell area | 8,219.8 um2 of standard cells (127.4 of them spares), 2,247.2 um2 of macros | the same |
| Router violations | 0 | the same |
| Power on the sustained workload | 47.39 mW (macros 24.64, clock 4.47, leakage 0.049 at TT) | 53.22 mW (macros 27.72, clock 5.02, leakage 0.049 at TT) |
| IR drop | VDD 1.78% (12.4 mV), VSS 1.32% | VDD 2.00% (14.0 mV), VSS 1.48% |
| Bump currents | 13.3 to 22.3 mA a bump, 67.7 mA on each net | 14.9 to 25.0 mA a bump, 76.0 mA on each net |
| Clock skew | 17.6 ps | 17.6 ps |

The record of run `r22-release-1.4` compares its figures with release 1.3's and gives the digests of release 1.4's
final DEF and GDS, which a later fix's start stage checks.

## Earlier releases

Each release builds from its own commit with `make signoff`, and its run record gives its figures.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `5e91023` | `r13-release` | the lane at 800 MHz |
| 1.0.1 | `3a673b5` | `r14-release-1.0.1` | defined results for the matcher's and packer's indexes |
| 1.1 | `72ab8a4` | `r18-release-1.1` | the DDR5-7200 grade at 900 MHz on the same layout |
| 1.2 | `bb33845` | `r19-release-1.2` | RAW_LINES and POISONED_LINES, by a functional ECO on release 1.1's layout |
| 1.2.1 | `bcbbc5b` | `r20-release-1.2.1` | the matcher's rows declared descending, so that the rtl check proves every register |
| 1.3 | `0fef95c` | `r21-release-1.3` | 1,034 spare cells placed into release 1.2.1's routed layout |

## Hand-off views

`make views` builds every view into `build/views/` from a checkout, after the layout if that is out of date, and
checks each one. The functional timing models, the SDC views and the IR reports come in one set for each grade
(names with `lce_900` or `ir_900` for 900 MHz); the rest serve both. The SDC views are checked against the figures of
each grade's sign-off run on the same layout, so build them after `make signoff` or as part of it. `make signoff` adds
the IR reports and the bump currents. "Cattolica-LCE integration notes" maps each deliverable to its file and target,
says which set serves each grade, and says what the top must supply and must not do.

| Deliverable | File |
|---|---|
| Layout, final netlist, abstract | `lce.gds`, `lce.v`, `lce.lef` |
| Timing models, functional, SS and FF | `lce_slow.lib`, `lce_fast.lib` (800 MHz); `lce_900_slow.lib`, `lce_900_fast.lib` (900 MHz) |
| Timing models, scan shift, SS and FF | `lce_shift_slow.lib`, `lce_shift_fast.lib` (both grades) |
| Parasitics | `lce_slow.spef`, `lce_fast.spef` |
| Constraints | `lce_func_ss.sdc` to `lce_func_ff.sdc` and `lce_shift_ss.sdc` to `lce_shift_ff.sdc` (800 MHz); `lce_900_func_ss.sdc` to `lce_900_shift_ff.sdc` (900 MHz) |
| Pin order, scan chains, grid specification | `pins.txt`, `scan_chains.txt`, `grid.txt` |
| IR reports and bump currents | `ir_VDD.rpt`, `ir_VSS.rpt`, `ir_bumps.txt` (800 MHz); `ir_900_VDD.rpt`, `ir_900_VSS.rpt`, `ir_900_bumps.txt` (900 MHz) |

## Building

You need the sign-off command `signoff`, Verilator, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
OpenSTA (`sta`), Yosys with its built-in slang front end, and the tools named in `tools/README.rst`, which also says
which tool runs each step. `make picture` needs Debian's `pngquant`, and the mutant proofs need SymbiYosys (`sby`) with
Yices. Every result is built under `build/` from the committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design description, bench, coverage and mutants at both grades, the bench at dictionary depth 8, the four-state reset check, placement, floorplan check, equivalence of the placed netlist, scan shift on the placed netlist, utilization at freeze, early sign-off at both grades, and the failing cases of the project's checks |
| `make signoff` | the layout and its spare cells to GDS, `signoff run signoff/lce.toml` and `signoff run signoff/lce_900.toml` in full on the one GDS, then the project's own checks and the hand-off views of both grades |
| `make bench`, `make bench-900`, `make bench-depth8` | `signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`, the same with `signoff/lce_900.toml`, whose design description runs mclk at 1.111 ns, and the bench's runs with the lane and the model at dictionary depth 8 |
| `make synth` | the netlist in `build/synth/lce.v`, with cells by unit, built for the 900 MHz period, at which layout closes too |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage of the layout, from the database of the stage before |
| `make spare-insert`, `make spare-route`, `make spare-fill`, `make spare-final` | the spare stages: the spares created on free sites of the routed layout, their tie nets routed, the fill made again, then the flow's final stage and GDS |
| `make spare-check`, `make spare-histogram` | the spare check on the final layout with the nets that routing touched and its three failing cases, and the histogram of cell functions from which the mix is set |
| `make views`, `make lef-pins` | hand-off views in `build/views/`: GDS, LEF, Liberty of the functional and the scan shift mode at SS and FF, netlist, SPEF, SDC, pin order, scan chains and grid specification; `make signoff` adds the IR reports and bump currents. `make lef-pins` holds the abstract's pins to release 1.3's |
| `make scan-shift`, `make scan-shift-fails` | traces the chains in the final layout and shifts through each in the final netlist, and sees both fail on a copy with chain 3 open |
| `make cell-mix`, `make freeze-utilization` | SLVT share and utilization of the final layout, and utilization at RTL freeze with the netlist laid out now beside it |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-check` | four-state simulation of three bench runs, with no unknown output after reset |
| `make snapshot-fails` | the snapshot assertion failing on a copy without the restart wait |
| `make early`, `make early-900` | `signoff run --early` on the placed design at each grade |
| `make picture` | `doc/layout.png` |
| `make mutant-proof`, `make restart-mutant-proof`, `make ingress-mutant-proof` | the proofs that surviving mutants change nothing, outside CI, with sby |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
