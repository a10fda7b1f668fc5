# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros, with a
power grid fed from flip-chip bumps. One layout serves two speed grades of the controller: mclk at 800 MHz (DDR5-6400)
and at 900 MHz (DDR5-7200), in the same outline, bumps, pin order and macro placement. Two read-only ring registers
count raw and poisoned lines, and 1,049 spare cells in 53 clusters let a fix found later be made in metal and vias
alone. Release 1.6 is commit `2ff5c7a`, signed off at both grades in run `r24-release-1.6`.

![Lane with its spare cells, run r24-release-1.6](doc/layout.png)

*Layout of release 1.6, drawn by `make picture` from the final DEF of release run `r24-release-1.6`, without fill and
signal wires: the four macro pairs under their buses on the north edge, the eight bump landings as groups of M9
straps, the ring, scan, clock and reset pins on the south edge, and each of the 53 spare clusters marked by a dark box
1.5 um round its cells.*

## Release 1.6

Release 1.6 is a layout of the whole RTL with the spares placed into it, in the outline, pins, grid, bumps and macro
placement of every release before it; the abstract's PIN blocks keep release 1.3's digest (`make lef-pins`). Each
ingress admits a new line when the tracker's count of reserved slots, the lines that hold no slot yet and the new line
fit in the 32 slots of its buffer ("Cattolica-LCE lane plan", section "Line buffers"). What is seen at the ports is
as in release 1.5, and the testbench is unchanged. Later metal-only fixes are drawn on release 1.6's base layers. The
run record `r24-release-1.6` gives the change, its synthesis figures and the digests of the final DEF and GDS.

The ECO build of releases 1.2 and 1.2.1, into whose layout release 1.3 placed its spares (`eco/eco.mk`, its patches in
`eco/`, `flow/eco_*.tcl`, `scripts/eco_patch.py` and the register comparison), stays in the tree outside the build and
the test command, and runs at release 1.3's commit: `git checkout 0fef95c` and `make signoff`.

## Sign-off of release 1.6

`make signoff` on a fresh clone of commit `2ff5c7a` (run `r24-release-1.6`) built the layout and its spares, and ran
the sign-off command on the GDS twice, with `signoff/lce.toml` at 800 MHz and with `signoff/lce_900.toml` at 900 MHz,
each with a `[frozen]` table against the layout before the spares. Both verdicts are **SIGNOFF PASS**: 29 checks
passed at each grade, with antenna, rebuilt, levels, faults and record not applicable (the run wrote the record's
figures into `runs/signoff.csv`), and `signoff/pending` has no row. The frozen check found 1,049 cells added, none
removed, resized or moved, and 227 nets rerouted. The rtl check proved 9,353 of 9,353 registers' next states, 9,352
registers' clocks and resets and 1,168 macro inputs equal to the RTL at each grade. Every figure below comes from that
run and that commit. The project's own checks all passed in the same run: the snapshot assertion failing without the
restart wait, the spare check with its three failing cases, the four-state reset check, the scan shift through all
eight chains and its failing case on an open chain, the floorplan and chain check on the spare layout, the SLVT share
(6.2%), the utilization at freeze (48.01%), all 26 views with their checks, the abstract's 650 pins against release
1.3's, and the IR reports and bump currents of both grades.

What the verdicts leave unchecked or sample, and what is open:

- Setup at SS is met with +18.0 ps at 900 MHz. The path runs from the matcher's code type into the sizer's count of
  packed beats (`u_cmp_match.grp_type[1]` to `u_cmp_size.pk_beats[1]`), and the capture register's clock arrives 43 ps
  before the launch register's in the flow's final report.
- Hold at FF is +9.8 ps in both modes, on a scan link inside the matcher (`u_cmp_match.decide_stored_upper2[3][4]`
  into the scan input of `decide_stored_upper3[0][4]`). The thinnest crossing in scan shift is `u_regs.ack` into its
  synchronizer, +11.4 ps. Both are met, but thin.
- The macros are clocked 28 to 57 ps ahead of the registers that drive them at SS, where the clock tree stage aims at
  about 40 ps; the flow's hold repair covers those that lead by less, and sign-off's hold passes.
- The utilization at RTL freeze is checked with the frozen netlist's sums (48.01%). The RTL as it is now synthesizes
  to 46,861 cells (6,450.2 um2), 46.61% of the same floorplan, below the 47.5 to 48.5% that the check holds the
  freeze to, because of release 1.2's counters and the removals of releases 1.5 and 1.6.
- Two mutants survive the mutation check, each proved to change no output that the lane uses: the packer's first-beat
  flag at `line_beat` 3 (survivor 26, `make mutant-proof`) and bit 1 of `u_regs.restart_count` inverted (survivor
  110, `make restart-mutant-proof`). Each proof compares the unit as written with the mutant over any inputs and fails
  on a broken copy. No bench run can tell these mutants apart.
- The spares are unused, so no check has timed them; the plan's list of what a later metal-only fix must show is
  untried until a fix is made.
- The bench's fill tests expect exactly 65 lines held in each direction after raw-line leads; the interface gives at
  least 65.
- DRC runs the deck on 40 of the die's 200 windows in each run. 48,788 markers lie in rules that stock blocks break
  too, and are not judged.
- The macros' power and layout are the specification's 3 mW at 800 MHz (3.375 mW at 900 MHz) and their LEF, so power
  and IR drop are estimates, and LVS takes the macros as their LEF pins.
- The rtl check counts 9,353 registers for next states and 9,352 for clocks and resets; the one more is likely the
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
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +157.0 ps at SS, TNS 0 everywhere | WNS +18.0 ps at SS, TNS 0 everywhere | `r24-release-1.6` |
| Hold, routed | no negative slack in either mode at any corner | +9.8 ps at FF in both modes | the same | `r24-release-1.6` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r24-release-1.6` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r24-release-1.6` |
| Read latency without contention | 12 cycles at most | 10 | 10 | `r24-release-1.6` |
| Ready inside a started line | a started line always completes ("Backpressure") | low for 1 cycle in a row at most, in every bench run | the same | `r24-release-1.6` |
| Standard cells | about 50,000 (ceiling 100,000) | 46,861 synthesized, 53,182 placed with scan, tree, repair and 1,049 spares | the same layout | `r24-release-1.6` |
| Spare cells | a cluster within 25 um of every register; no placed cell moved, resized or removed | 1,049 in 53 clusters, farthest register 21.4 um; 1,049 cells added, 0 removed, 0 resized, 0 moved, 227 nets rerouted | the same layout | `r24-release-1.6` |
| SLVT share | 25% of cells at most | 6.2% | the same layout | `r24-release-1.6` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.01% at freeze, 53.6% routed | the same layout | `r24-release-1.6` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.67%, VSS 1.30% at 46.3 mW | VDD 1.87%, VSS 1.46% at 52.0 mW | `r24-release-1.6` |
| Scan | eight chains | eight of 1,169 flip-flops each, each shifts in the final netlist; the 106 unused spare flip-flops on none | the same layout | `r24-release-1.6` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 opens and shorts | the same layout | `r24-release-1.6` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | the same layout | `r24-release-1.6` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 19 of 20, the two others proved harmless | the same | `r24-release-1.6` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | passes | `r24-release-1.6` |
| Four-state reset check | no unknown output after reset | 3 runs pass | the same netlist | `r24-release-1.6` |
| Equivalence to the RTL | every register proved | rtl check: 9,353 of 9,353 registers, 1,168 of 1,168 macro inputs | the same | `r24-release-1.6` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | SIGNOFF PASS, 29 checks passed, none open | `r24-release-1.6` |

| Mode | Corner | WNS at 800 MHz (ps) | WNS at 900 MHz (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +157.0 | +18.0 | 0 | +30.7 |
| functional | TT | +307.3 | +168.3 | 0 | +20.5 |
| functional | FF, 0.77 V, 0 C | +374.7 | +235.7 | 0 | +9.8 |
| scan shift | SS | +4,654.7 | +4,654.7 | 0 | +30.7 |
| scan shift | TT | +4,762.2 | +4,762.2 | 0 | +20.5 |
| scan shift | FF | +4,819.8 | +4,819.8 | 0 | +9.8 |

| Layout figure | 800 MHz grade | 900 MHz grade |
|---|---|---|
| Cell area | 7,772.2 um2 of standard cells (128.5 of them spares), 2,247.2 um2 of macros | the same |
| Router violations | 0 | the same |
| Power on the sustained workload | 46.27 mW (macros 24.61, clock 4.19, leakage 0.041 at TT) | 51.96 mW (macros 27.69, clock 4.70, leakage 0.041 at TT) |
| IR drop | VDD 1.67% (11.7 mV), VSS 1.30% | VDD 1.87% (13.1 mV), VSS 1.46% |
| Bump currents | 12.8 to 22.0 mA a bump, 66.1 mA on each net | 14.4 to 24.7 mA a bump, 74.2 mA on each net |
| Clock skew | 21.7 ps | 21.7 ps |

The record of run `r24-release-1.6` compares its figures with release 1.5's and gives the digests of release 1.6's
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
| 1.5 | `9731f53` | `r23-release-1.5` | ingress without the stage entries behind its head register, new layout with the spares placed again |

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
