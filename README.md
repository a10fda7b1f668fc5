# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros, with a
power grid fed from flip-chip bumps. One layout serves two speed grades of the controller: mclk at 800 MHz (DDR5-6400)
and at 900 MHz (DDR5-7200), in the same outline, bumps, pin order and macro placement. Two read-only ring registers
count raw and poisoned lines, and 1,044 spare cells in 53 clusters let a fix found later be made in metal and vias
alone. Release 1.5 is commit `9731f53`, signed off at both grades in run `r23-release-1.5`.

![Lane with its spare cells, run r23-release-1.5](doc/layout.png)

*Layout of release 1.5, drawn by `make picture` from the final DEF of release run `r23-release-1.5`, without fill and
signal wires: the four macro pairs under their buses on the north edge, the eight bump landings as groups of M9
straps, the ring, scan, clock and reset pins on the south edge, and each of the 53 spare clusters marked by a dark box
1.5 um round its cells.*

## Release 1.5

Release 1.5 removes from each ingress the two stage entries behind its head register, with the count of their space
and the head's wait for a free slot. Since release 1.4 a line on `hw_` or `mr_` is admitted only when its buffer slot
is certain, so those entries never held a beat: 596 flip-flops served no function. Each ingress now keeps its input
register and one head register, which writes the buffer in every cycle in which it holds a beat ("Cattolica-LCE lane
plan", section "Line buffers"). What is seen at the ports does not change: one line every four cycles in each
direction, the read latency of 10 cycles, ready low for at most one cycle in a row inside a line, at least 65 lines
taken in each direction with its output stalled, and 32 lines in each buffer. The testbench is unchanged and passes at
both grades, and at 800 MHz its runs print the same lines as on release 1.4's RTL. The two ingress units went from
1,762 and 1,805 cells to 624 each after synthesis, and from 598 to 300 flip-flops each. The change was reviewed
against the requirements and the plan ("Cattolica-LCE design review", section "Ingress without stage entries (release
1.5)").

The change needs new base layers, so release 1.5 is a new layout of the whole RTL with the spares placed again, in
the same outline, pins, grid, bumps and macro placement; the abstract's PIN blocks keep release 1.3's digest (`make
lef-pins`). The new placement showed two faults of the flow, which are fixed: the macro clock stage did not follow
the tree's clock inverters, and a scan enable segment buffer was too weak for its 40 pins (run record
`r23-release-1.5`). Later metal-only fixes are drawn on release 1.5's base layers. The ECO build of releases 1.2 and
1.2.1, into whose layout release 1.3 placed its spares (`eco/eco.mk`, its patches in `eco/`, `flow/eco_*.tcl`,
`scripts/eco_patch.py` and the register comparison), stays in the tree outside the build and the test command, and
runs at release 1.3's commit: `git checkout 0fef95c` and `make signoff`.

## Sign-off of release 1.5

`make signoff` on a fresh clone of commit `9731f53` (run `r23-release-1.5`) built the layout and its spares, and ran
the sign-off command on the GDS twice, with `signoff/lce.toml` at 800 MHz and with `signoff/lce_900.toml` at 900 MHz,
each with a `[frozen]` table against the layout before the spares. Both verdicts are **SIGNOFF PASS**: 29 checks
passed at each grade, with antenna, rebuilt, levels, faults and record not applicable (the run wrote the record's
figures into `runs/signoff.csv`), and `signoff/pending` has no row. The frozen check found 1,044 cells added, none
removed, resized or moved, and 241 nets rerouted. The rtl check proved 9,355 of 9,355 registers' next states, 9,354
registers' clocks and resets and 1,168 macro inputs equal to the RTL at each grade. Every figure below comes from that
run and that commit. The project's own checks all passed in the same run: the snapshot assertion failing without the
restart wait, the spare check with its three failing cases, the four-state reset check, the scan shift through all
eight chains and its failing case on an open chain, the floorplan and chain check on the spare layout, the SLVT share
(6.7%), the utilization at freeze (48.01%), all 26 views with their checks, the abstract's 650 pins against release
1.3's, and the IR reports and bump currents of both grades. The test command (`.ci/run` with an empty `HOME`) then
passed on the same clone, 14 steps in 16.5 minutes.

What the verdicts leave unchecked or sample, and what is open:

- The utilization at RTL freeze is checked with the frozen netlist's sums (48.01%). The RTL as it is now synthesizes
  to 47,043 cells (6,472.0 um2), 46.72% of the same floorplan, below the 47.5 to 48.5% that the check holds the
  freeze to, because of release 1.2's counters and this release's removal.
- Three mutants survive the mutation check, each proved to change no output that the lane uses: the packer's
  first-beat flag at `line_beat` 3 (`make mutant-proof`), bit 1 of `u_regs.restart_count` inverted (`make
  restart-mutant-proof`) and `alloc_ok` of the compressed-read buffer held at 1 (`make ingress-mutant-proof`). Each
  proof compares the unit as written with the mutant over any inputs and fails on a broken copy. The ingress proof
  models the tracker's reserved count, because the real tracker left it undecided after 10 minutes, and takes from the
  tracker, unproved, that a read never ends while no slot is reserved. No bench run can tell these mutants apart.
- The macros are clocked 20 to 73 ps ahead of the registers that drive them at SS, where the plan aims at about 40 ps;
  the flow's hold repair covers those that lead by less, and sign-off's hold passes.
- Hold at FF is +8.2 ps in the functional mode (`ring_in[6]` into the ring node) and +7.0 ps in scan shift
  (`u_regs.req` into its synchronizer). Both are met, but thin.
- The spares are unused, so no check has timed them; the plan's list of what a later metal-only fix must show is
  untried until a fix is made.
- The bench's fill tests expect exactly 65 lines held in each direction after raw-line leads; the interface gives at
  least 65.
- DRC runs the deck on 40 of the die's 200 windows in each run. 48,195 markers lie in rules that stock blocks break
  too, and are not judged.
- The macros' power and layout are the specification's 3 mW at 800 MHz (3.375 mW at 900 MHz) and their LEF, so power
  and IR drop are estimates, and LVS takes the macros as their LEF pins.
- The rtl check counts 9,355 registers for next states and 9,354 for clocks and resets; the one more is likely the
  lockup latch `scan_lockup_7`, which was not shown. It compares with `scan_en` at 0 and leaves the eight `scan_out`
  outputs out; the chains are checked by the scan shift simulation.
- An `rrst_n` pulse of one or two `rclk` cycles, shorter than the integration notes allow, can leave the copy loop
  with two requests in flight until the next reset. The bench applies the 3-cycle minimum and longer. The copy loop's
  waits are sized for `rclk` at 75 to 125 MHz (84 to 125 MHz at 900 MHz); slower clocks were not simulated.
- The scan shift simulation has no cell delays, so the lockup latch is checked for function only.
- Shift-mode timing at a top needs the clock gate change that the integration notes give, and the shift Liberty models
  are written with the kit's clock gate arcs.
- The two SPEF views are equal, because the kit's extraction rules hold one model. The Liberty models leave out the
  exceptions that name a path, which the integration notes list. Pin access to the abstract from a top level was not
  tried.

| Target | Specification | 800 MHz grade | 900 MHz grade | Run |
|---|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +183.9 ps at SS, TNS 0 everywhere | WNS +44.9 ps at SS, TNS 0 everywhere | `r23-release-1.5` |
| Hold, routed | no negative slack in either mode at any corner | +8.2 ps at FF functional, +7.0 ps in shift | the same | `r23-release-1.5` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r23-release-1.5` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r23-release-1.5` |
| Read latency without contention | 12 cycles at most | 10 | 10 | `r23-release-1.5` |
| Ready inside a started line | a started line always completes ("Backpressure") | low for 1 cycle in a row at most, in every bench run | the same | `r23-release-1.5` |
| Standard cells | about 50,000 (ceiling 100,000) | 47,043 synthesized, 53,324 placed with scan, tree, repair and 1,044 spares | the same layout | `r23-release-1.5` |
| Spare cells | a cluster within 25 um of every register; no placed cell moved, resized or removed | 1,044 in 53 clusters, farthest register 21.3 um; 1,044 cells added, 0 removed, 0 resized, 0 moved, 241 nets rerouted | the same layout | `r23-release-1.5` |
| SLVT share | 25% of cells at most | 6.7% | the same layout | `r23-release-1.5` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.01% at freeze, 53.6% routed | the same layout | `r23-release-1.5` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.74%, VSS 1.32% at 46.2 mW | VDD 1.96%, VSS 1.48% at 51.9 mW | `r23-release-1.5` |
| Scan | eight chains | eight, 1,169 to 1,170 flip-flops, each shifts in the final netlist; the 106 unused spare flip-flops on none | the same layout | `r23-release-1.5` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 opens and shorts | the same layout | `r23-release-1.5` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | the same layout | `r23-release-1.5` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 18 of 20, the three others proved harmless | the same | `r23-release-1.5` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | passes | `r23-release-1.5` |
| Four-state reset check | no unknown output after reset | 3 runs pass | the same netlist | `r23-release-1.5` |
| Equivalence to the RTL | every register proved | rtl check: 9,355 of 9,355 registers, 1,168 of 1,168 macro inputs | the same | `r23-release-1.5` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | SIGNOFF PASS, 29 checks passed, none open | `r23-release-1.5` |

| Mode | Corner | WNS at 800 MHz (ps) | WNS at 900 MHz (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +183.9 | +44.9 | 0 | +17.4 |
| functional | TT | +312.2 | +173.2 | 0 | +15.2 |
| functional | FF, 0.77 V, 0 C | +381.0 | +242.0 | 0 | +8.2 |
| scan shift | SS | +4,818.2 | +4,818.2 | 0 | +17.4 |
| scan shift | TT | +4,870.1 | +4,870.1 | 0 | +15.2 |
| scan shift | FF | +4,895.9 | +4,895.9 | 0 | +7.0 |

| Layout figure | 800 MHz grade | 900 MHz grade |
|---|---|---|
| Cell area | 7,780.2 um2 of standard cells (128.0 of them spares), 2,247.2 um2 of macros | the same |
| Router violations | 0 | the same |
| Power on the sustained workload | 46.21 mW (macros 24.64, clock 4.16, leakage 0.043 at TT) | 51.89 mW (macros 27.71, clock 4.67, leakage 0.043 at TT) |
| IR drop | VDD 1.74% (12.2 mV), VSS 1.32% | VDD 1.96% (13.7 mV), VSS 1.48% |
| Bump currents | 12.9 to 21.9 mA a bump, 66.0 mA on each net | 14.5 to 24.6 mA a bump, 74.1 mA on each net |
| Clock skew | 25.3 ps | 25.3 ps |

The record of run `r23-release-1.5` compares its figures with release 1.4's and gives the digests of release 1.5's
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
| 1.4 | `f075c7c` | `r22-release-1.4` | admission of a line only when its buffer slot is certain, new layout with the spares placed again |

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
| `make mutant-proof`, `make restart-mutant-proof` | the proofs that the two surviving mutants change nothing, outside CI, with sby |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
