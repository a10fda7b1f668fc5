# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros, with a
power grid fed from flip-chip bumps. One layout serves two speed grades of the controller: mclk at 800 MHz (DDR5-6400)
and at 900 MHz (DDR5-7200), in the same outline, bumps, pin order and macro placement. Release 1.2 adds two read-only
ring registers that count raw and poisoned lines, put into release 1.1's routed layout by a functional ECO, and release
1.2.1 gets the sign-off command's rtl check through on that layout. Release 1.3 places 1,034 spare cells in 53 clusters
into release 1.2.1's routed layout, so that a fix found later can be made in metal and vias alone. Release 1.3 is
commit `0fef95c`, signed off at both grades in run `r21-release-1.3`; its base layers are the ones handed off.

![Lane with its spare cells, run r21-release-1.3](doc/layout.png)

*Layout of release 1.3, drawn by `make picture` from the final DEF of release run `r21-release-1.3`, without fill and
signal wires: the four macro pairs under their buses on the north edge, the eight bump landings as groups of M9
straps, the ring, scan, clock and reset pins on the south edge, and each of the 53 spare clusters marked by a dark box
1.5 um round its cells.*

## Release 1.3

Release 1.3 is commit `0fef95c` (run `r21-release-1.3`). Release 1.2.1's layout held no spare cells, so any change to
the function needed new cells and new base layers. Release 1.3 places spare cells into release 1.2.1's routed layout by
a placement ECO of the same kind as release 1.2's, so that a later fix of a few gates rewires spares in metal and vias
and keeps every cell where it is ("Cattolica-LCE lane plan", section "Spare cells for metal-only fixes (release
1.3)"). The function, the RTL, the bench, the constraints, the limits, the outline, the pins, the grid and the clock
trees do not change, and no start cell moved, changed size or was removed.

- Mix: each cluster holds two inverters, two buffers, one each of NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, AO22,
  AO32 and AO21, two `SDFHx1` scan flip-flops (the function's own type), a tie-low and a tie-high cell, all RVT at drive
  1 or 2: 18 cells. The 16 clusters over the matcher, the parser and the rebuild also hold two SLVT inverters, two SLVT
  NAND2 and one SLVT AOI22. The mix follows release 1.2.1's histogram of cell functions, in which the control logic
  uses AO32 and AO21 far more than NAND2 and NOR2 (`eco/spare_mix.txt`).
- Coverage: 53 clusters, from a 20 um grid over the open area (42 points), one in the port band above each macro pair
  and one in each pair's channel (8), and 3 added where a register was beyond the aim. Every one of the 9,950
  registers has a cluster within 21.6 um, against the bound of 25 um (finding P1 of "Cattolica-LCE design review").
- Connections: every input of a spare, a flip-flop's clock, scan enable and scan input included, is tied to its own
  cluster's tie cell so that its output rests at 0; every output is unconnected; every spare is `dont_touch`. Unused
  spare flip-flops are on no clock tree and no scan chain, and the chain checks leave them out by the committed list of
  used spares (`eco/spares_used.txt`, empty in this release).
- Size: 1,034 cells, 126.8 um2, 1.9% of the placed cells and 0.67% of the core's area; 80 of them are SLVT, and the
  SLVT share stays at 5.9%.
- Stages (`make spare-final`): the start is release 1.2.1's final DEF as `make` rebuilds it, held to the SHA-256 that
  run `r20-release-1.2.1` gives (`3f219b42...`); insertion finds free sites by querying the rows and creates the spares
  there with every start cell locked; routing takes the 106 tie nets alone; the fill is made again before the flow's
  final stage. The router moved the wires of 134 other nets near the new pins.
- Checks: both sign-off configurations hold the spare layout to release 1.2.1's DEF with a `[frozen]` table that keeps
  ports, pins, pin order, outline, placement, clock tree and logic, except `spare_*`. `make spare-check` counts the
  spares by function, Vt and cluster, measures the coverage, and holds every unused spare to tied inputs and an
  unconnected output; it fails on a copy with one spare input floating and on one with a register beyond 25 um.

A later metal-only fix must start from release 1.3's final DEF and GDS with the digests in the run record of
`r21-release-1.3`, time at both grades with the spares' real positions, hang a used spare flip-flop on the nearest
leaf of its clock and stitch it into a chain of its own clock, run the shift simulation again, and add what it uses to
the list of used spares (the plan's section gives the whole list). Release 1.2.1 stays buildable from its commit: `git
checkout bcbbc5b` and `make signoff`.

## Sign-off of release 1.3

`make signoff` on a fresh clone of commit `0fef95c` (run `r21-release-1.3`) rebuilt release 1.1's layout, applied
release 1.2.1's ECO, placed the spares, and ran the sign-off command on the spare layout's GDS twice, with
`signoff/lce.toml` at 800 MHz and with `signoff/lce_900.toml` at 900 MHz, each with a `[frozen]` table against the
rebuilt release 1.2.1 DEF. Both verdicts are **SIGNOFF PASS**: 29 checks passed at each grade, with antenna, rebuilt,
levels, faults and record not applicable (the run wrote the record's figures into `runs/signoff.csv`), and
`signoff/pending` has no row. The frozen check found 1,034 cells added, none removed, resized or moved, and 240 nets
rerouted (the 106 tie nets and 134 others). The rtl check proved 9,951 of 9,951 registers' next states, 9,950
registers' clocks and resets and 1,168 macro inputs equal to the RTL at each grade. Every figure below comes from that
run and that commit. The project's own checks all passed in the same run: the two start checks failing on changed
DEFs, the patch proved against the new netlist and failing on a swapped pin, the snapshot assertion failing without
the restart wait, the spare check with its three failing cases, the four-state reset check, the scan shift through all
eight chains and its failing case on an open chain, the floorplan and chain check on the spare layout, the SLVT share
(5.9%), the utilization at freeze (48.15%), all 26 views with their checks, the LEF pins against release 1.1's (650 of
650 equal), and the IR reports and bump currents of both grades. The test command passed on the same clone afterwards,
14 steps in 23.5 minutes.

What the verdicts leave unchecked or sample, and what is open:

- The spares are unused, so no check has timed them; a fix that uses one must show its timing at both grades with the
  spares' real positions. The plan's list of what a later metal-only fix must show is untried until a fix is made.
- Routing the tie nets moved the wires of 134 other nets near the new pins, some of them clock leaves. The worst setup
  slack at SS fell by 1.2 ps at each grade, clock skew went from 19.8 to 19.7 ps, and hold is unchanged. The path
  that lost the 1.2 ps was not traced.
- The SLVT spares sit only in the 16 clusters that the matcher, the parser and the rebuild dominate; a register of
  those units elsewhere has RVT spares alone within 25 um.
- DRC runs the deck on 40 of the die's 200 windows in each run. 49,966 markers (49,752 in release 1.2.1) lie in rules
  that stock blocks break too, and are not judged.
- The macros' power and layout are the specification's 3 mW at 800 MHz (3.375 mW at 900 MHz) and their LEF, so power
  and IR drop are estimates, and LVS takes the macros as their LEF pins.
- Two mutants survive. The packer's first-beat flag at `line_beat` 3 is shown harmless by `make mutant-proof`, and bit
  1 of `u_regs.restart_count` inverted at its output by `make eco-mutant-proof`, which proves the registers with that
  mutant equal to the registers as written over any inputs. Neither can be caught by a test. Neither proof was run
  again for release 1.3, whose RTL is release 1.2.1's.
- The rtl check counts 9,951 registers for next states and 9,950 for clocks and resets; its list of compare points
  names the lockup latch `scan_lockup_7` as found only in the final netlist, likely the one more, which was not shown.
  It compares with `scan_en` at 0 and leaves the eight `scan_out` outputs out; the chains are checked by the scan
  shift simulation.
- An `rrst_n` pulse of one or two `rclk` cycles, shorter than the integration notes allow, can leave the copy loop
  with two requests in flight until the next reset. The bench applies the 3-cycle minimum and longer.
- The scan shift simulation has no cell delays, so the lockup latch is checked for function only.
- Hold at FF is +7.9 ps in both modes, on `ring_in[0]` into the ring node's input register (+8.1 ps in release
  1.1). It is met, but thin.
- Shift-mode timing at a top needs the clock gate change that the integration notes give, and the shift Liberty models
  are written with the kit's clock gate arcs.
- The two SPEF views are equal, because the kit's extraction rules hold one model. The Liberty models leave out the
  exceptions that name a path, which the integration notes list. Pin access to the abstract from a top level was not
  tried.

| Target | Specification | 800 MHz grade | 900 MHz grade | Run |
|---|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +172.1 ps at SS, TNS 0 everywhere | WNS +33.1 ps at SS, TNS 0 everywhere | `r21-release-1.3` |
| Hold, routed | no negative slack in either mode at any corner | +7.9 ps at FF in both modes | +7.9 ps at FF in both modes | `r21-release-1.3` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r21-release-1.3` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r21-release-1.3` |
| Read latency without contention | 12 cycles at most | 10 | 10 | `r21-release-1.3` |
| Standard cells | about 50,000 (ceiling 100,000) | 49,184 synthesized, 55,400 placed with scan, tree, repair, the ECO and 1,034 spares | the same layout | `r21-release-1.3` |
| Spare cells | a cluster within 25 um of every register; no start cell moved, resized or removed | 1,034 in 53 clusters, farthest register 21.6 um; 1,034 cells added, 0 removed, 0 resized, 0 moved, 240 nets rerouted | the same layout | `r21-release-1.3` |
| SLVT share | 25% of cells at most | 5.9% | the same layout | `r21-release-1.3` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.15% at freeze, 55.7% routed | the same layout | `r21-release-1.3` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.64%, VSS 1.40% at 47.3 mW | VDD 1.85%, VSS 1.57% at 53.2 mW | `r21-release-1.3` |
| Scan | eight chains | eight, 1,243 to 1,244 flip-flops, each shifts in the final netlist; the 106 unused spare flip-flops on none | the same layout | `r21-release-1.3` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, 0 router violations, 0 opens and shorts | the same layout | `r21-release-1.3` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | the same layout | `r21-release-1.3` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 19 of 20 | the same | `r21-release-1.3` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | passes | `r21-release-1.3` |
| Four-state reset check | no unknown output after reset | 3 runs pass | the same netlist | `r21-release-1.3` |
| Equivalence to the RTL | every register proved | rtl check: 9,951 of 9,951 registers, 1,168 of 1,168 macro inputs | the same | `r21-release-1.3` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | SIGNOFF PASS, 29 checks passed, none open | `r21-release-1.3` |

| Mode | Corner | WNS at 800 MHz (ps) | WNS at 900 MHz (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +172.1 | +33.1 | 0 | +27.6 |
| functional | TT | +302.5 | +163.5 | 0 | +13.7 |
| functional | FF, 0.77 V, 0 C | +370.2 | +231.2 | 0 | +7.9 |
| scan shift | SS | +4,771.9 | +4,771.9 | 0 | +27.6 |
| scan shift | TT | +4,839.6 | +4,839.6 | 0 | +13.7 |
| scan shift | FF | +4,876.6 | +4,876.6 | 0 | +7.9 |

| Layout figure | 800 MHz grade | 900 MHz grade |
|---|---|---|
| Cell area | 8,176.7 um2 of standard cells (126.8 of them spares), 2,247.2 um2 of macros | the same |
| Router violations | 0 | the same |
| Power on the sustained workload | 47.35 mW (macros 24.65, clock 4.42, leakage 0.040 at TT) | 53.17 mW (macros 27.73, clock 4.97, leakage 0.040 at TT) |
| IR drop | VDD 1.64% (11.5 mV), VSS 1.40% | VDD 1.85% (12.9 mV), VSS 1.57% |
| Bump currents | 13.4 to 22.2 mA a bump, 67.6 mA on each net | 15.0 to 24.9 mA a bump, 75.9 mA on each net |
| Clock skew | 19.7 ps | 19.7 ps |

The record of run `r21-release-1.3` compares its figures with release 1.2.1's and gives the digests of release 1.3's
final DEF and GDS, which a later fix's start stage checks. The record of run `r19-release-1.2` compares every figure
with release 1.1, and gives the ECO's figures and the FF hold on every clock leaf that it touched, before and after.

## Release 1.2.1

Release 1.2.1 is commit `bcbbc5b` (run `r20-release-1.2.1`). It declares the rows of the matcher's two-dimensional
arrays descending (`[4][STORED-1:0]` and `[4][3:0]` in place of `[4][STORED]` and `[4][4]`), in a second patch in
`eco/` applied after the line counters' patch, because the frozen RTL stays as it is under the ECO rule. The sign-off
command's rtl check paired the netlist's element `[i][k]` of an ascending row with the RTL's element `[i][N-1-k]`, so
in release 1.2 it reported 360 of the matcher's registers as different, and both grades were open on a tool row. Every
access in the matcher names one element by its index, and whole rows are copied only between rows declared alike, so
the function, the register names and the bench are unchanged ("Cattolica-LCE lane plan", section "Changes after
freeze"). The patched RTL synthesizes to the same netlist as release 1.2's, byte for byte, and the ECO builds the same
final DEF as release 1.2 (SHA-256 `3f219b42...`), which release 1.3 starts from. Both grades passed sign-off in that
run. The register comparison with the RTL and the matcher case, which stood in for the rtl check in releases 1.0.1 to
1.2, are removed; the ECO keeps the netlist-to-netlist comparison that its patch is taken from.

## Release 1.2

Release 1.2 is commit `bb33845` (run `r19-release-1.2`). It adds RAW_LINES (0x02) and POISONED_LINES (0x03),
read-only ring registers that count the lines sent raw to memory and the lines returned poisoned to the host
("Cattolica-LCE interface", section "Registers"). They go into release 1.1's routed layout by a functional ECO: the
outline, pins, grid, macro placement, placement of every existing cell and the clock tree stay, and only the new logic
is placed and routed.

The repository's RTL, bench, constraints and layout scripts are release 1.1's, so `make final` rebuilds release 1.1's
layout, which is the ECO's start. The RTL and bench of release 1.2 are a patch in `eco/` that the build applies to a
copy of the sources. The ECO runs in five scripted stages (`make eco-final`): the start is checked against the digests
of release 1.1's DEF and GDS in the run record, the patch is taken from the two synthesized netlists register by
register and copied into the database, the new cells are placed with every start cell locked, the changed nets are
routed, and timing is repaired on the new cells first. Release 1.1 itself stays buildable from its commit: `git
checkout 72ab8a4` and `make signoff`.

What changed from release 1.1 (commit `72ab8a4`, run `r18-release-1.1`), and why:

- Two counters in a new unit (`u_line_count`) count at the ports, and their copies reach `rclk` through the existing
  request/acknowledge loop. A read returns a count held between 8 `rclk` cycles before the read's header and 1 cycle
  before it, and the two registers may come from different copies.
- After a reset of `mclk` the loop waits 40 `mclk` cycles before it loads a snapshot or raises its request, so no
  snapshot bit changes while `rclk` can capture. This closes the same exposure of the BIST status in release 1.1
  (finding E4 of "Cattolica-LCE design review"). An assertion checks it in every bench run, and `make
  eco-snapshot-fails` sees it fail on a copy without the wait.
- The ECO added 600 cells (109 flip-flops, 474 gates of the patch, four clock leaf buffers, two port buffers,
  four scan enable buffers and 7 cells of timing repair) and removed 68 that nothing read any more. No start
  cell moved or changed size. The new `rclk` flip-flops hang on a leaf buffer of their own, sized to arrive with its
  siblings, and the new `mclk` flip-flops on three new leaves, so no existing leaf gained load (finding E1). The chains
  are 1,243 to 1,244 flip-flops long, chain 7 having handed 19 flip-flops from its `mclk` end to chains 0 to 6 (E2).
- The bench gains ten named tests in its existing runs, each checking every counter read against the model.
- Power is taken over the sustained workload alone, which the workload run now marks, because the counters' peak test
  joined that run.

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
which tool runs each step. `make picture` needs Debian's
`pngquant`, and `make mutant-proof` needs SymbiYosys (`sby`) with Yices. Every result is built under `build/` from the committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design description, bench, coverage and mutants at both grades, placement, floorplan check, equivalence of the placed netlist, scan shift on the placed netlist, utilization at freeze, early sign-off at both grades, and the failing cases of the project's checks |
| `make signoff` | release 1.1's layout, the ECO on it, the spare cells on that to GDS, `signoff run signoff/lce.toml` and `signoff run signoff/lce_900.toml` in full on the one GDS, then the project's own checks and the hand-off views of both grades |
| `make bench`, `make bench-900` | `signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`, and the same with `signoff/lce_900.toml`, whose design description runs mclk at 1.111 ns |
| `make synth`, `make eco-synth` | release 1.1's netlist in `build/synth/lce.v`, and release 1.2's in `build/eco/synth/lce.v`, with cells by unit, built for the 900 MHz period, at which layout closes too |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage of release 1.1's layout, the ECO's start, from the database of the stage before |
| `make eco-start`, `make eco-patch`, `make eco-patch-db`, `make eco-place`, `make eco-route`, `make eco-repair`, `make eco-final` | the ECO's stages: the start's digests, the patch from the two netlists, and the database after each layout stage, then the flow's final stage and GDS |
| `make spare-start`, `make spare-insert`, `make spare-route`, `make spare-fill`, `make spare-final` | release 1.3's stages: the start's digest against run `r20-release-1.2.1`, the spares created on free sites, their tie nets routed, the fill made again, then the flow's final stage and GDS |
| `make spare-check`, `make spare-start-fails`, `make spare-histogram` | the spare check on the final layout with the nets that routing touched and its three failing cases, the start check on a changed DEF, and the histogram of cell functions that the mix comes from |
| `make eco-start-fails`, `make eco-patch-check`, `make eco-snapshot-fails`, `make eco-lef-pins` | the start check on a changed DEF, the patch proved against the new netlist and failing on a swapped pin, the snapshot assertion failing without the restart wait, and the LEF pins against release 1.1's |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty of the functional and the scan shift mode at SS and FF, netlist, SPEF, SDC, pin order, scan chains and grid specification; `make signoff` adds the IR reports and bump currents |
| `make scan-shift`, `make scan-shift-fails` | traces the chains in the final layout and shifts through each in the final netlist, and sees both fail on a copy with chain 3 open |
| `make cell-mix`, `make freeze-utilization` | SLVT share and utilization of the final layout, and utilization at RTL freeze |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-check` | four-state simulation of three bench runs, with no unknown output after reset |
| `make early`, `make early-900` | `signoff run --early` on the placed design at each grade |
| `make picture` | `doc/layout.png` |
| `make mutant-proof`, `make eco-mutant-proof` | the proofs that the packer's and the restart wait's surviving mutants change nothing, outside CI, with sby |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
