# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros, with a
power grid fed from flip-chip bumps. One layout serves two speed grades of the controller: mclk at 800 MHz (DDR5-6400)
and at 900 MHz (DDR5-7200), in the same outline, bumps, pin order and macro placement.

![Placed lane, run r18-release-1.1](doc/layout.png)

*Placed design, drawn by `make picture` from the placed DEF of release run `r18-release-1.1` (the same file, byte for
byte, built in the working tree): the four macro pairs under their buses on the north edge, the eight bump landings as
groups of M9 straps, and the ring, scan, clock and reset pins on the south edge.*

## Release 1.1

Release 1.1 is commit `72ab8a4`. `make signoff` on a fresh clone of that commit (run `r18-release-1.1`) built the
layout and every hand-off view from the committed files, and ran the sign-off command on the one GDS twice: with
`signoff/lce.toml` at 800 MHz and with `signoff/lce_900.toml` at 900 MHz. Both verdicts are **SIGNOFF OPEN**: 27
checks passed at each grade, and the rtl check is open on the tool row of `signoff/pending` at each grade, so neither
grade is signed off. Every other check passed at both grades, timing included, so the 900 MHz grade has no miss of its
own. Every figure below comes from that run and that commit. The project's own checks (four-state reset, scan shift
through every chain, floorplan, SLVT share, utilization at RTL freeze, the hand-off views of both grades, the IR
reports of both grades and the register comparison) all passed. The test command passed on the same clone, 14 steps
in 13.5 minutes.

The open row is a fault of the sign-off command, tried again in this release with the same result. Its rtl check pairs
the netlist's element `[i][k]` of the matcher's two-dimensional register arrays with the RTL's element `[i][N-1-k]`, so
it reports 360 of the matcher's registers as different. On the matcher alone, the netlist as written fails and a copy
with the names reversed in each row passes (`make rtl-pairing-case`). `make register-equivalence` stands in: it
compares the final netlist with the RTL register by register, pairing array elements by their declared indexes, and
proves all 9,841 register bits and 1,466 outputs and macro inputs equal. The equivalence check proves the final netlist
equal to the synthesized one, and the bench passes on both netlists at both grades.

What changed from release 1.0.1 (commit `3a673b5`, run `r14-release-1.0.1`), and why:

- The mclk period is a value of each sign-off configuration. The functional constraints read it and derive every bound
  of one mclk period from it (crossings, scan and reset ports), and the 900 MHz design description carries the faster
  clock, so the bench's workload, power and IR run at each grade's clock. The port budgets outside are the same at
  both grades, as the 900 MHz limits give.
- Synthesis and layout close the design at 1.111 ns. At 900 MHz the release 1.0.1 layout missed by 53.8 ps on 165
  endpoints of the parser's position loop and the rebuild chain (run `r15-900-baseline`). SLVT on those loops'
  combinational cells and repair's sizing closed them, with no RTL change for timing (runs `r16-900-first` and
  `r17-900-rvt-flops`). Flip-flops stay RVT: the flow now bars SLVT sequential cells, which timing repair had put on
  257 flip-flops in the first attempt.
- The parser sets each window slot's valid bit by its own compare. The old write left index 3 of a three-bit vector to
  each reader of the RTL; the index can't reach 3, and the function is unchanged.
- The hand-off views gain 900 MHz functional Liberty models and constraint views, and IR reports at 900 MHz. OpenROAD
  now writes the constraint views from the final DEF, which gives sign-off's reference pins, so all twelve views agree
  with sign-off within 0.001 ps (0.11 ps in release 1.0.1).

What the verdicts leave unchecked, sampled or open:

- The rtl check's register item is open at both grades, as above.
- DRC runs the deck on 40 of the die's 200 windows in each run. 49,119 markers lie in rules that stock blocks break
  too, and are not judged.
- The macros' power and layout are the specification's 3 mW at 800 MHz (3.375 mW at 900 MHz) and their LEF, so power
  and IR drop are estimates, and LVS takes the macros as their LEF pins.
- One mutant survives, the packer's first-beat flag at `line_beat` 3. `make mutant-proof` shows it harmless by a proof
  in two parts, and passed again on this release's RTL, but no equivalence check of the whole lane at its ports
  concluded (run `r12-closure-signoff`).
- The scan shift simulation has no cell delays, so the lockup latch is checked for function only.
- Hold at FF is +8.1 ps in both modes, on `ring_in[0]` into the ring node's input register: the port budget counts
  from the rclk register pin nearest the mean arrival, which the tree reaches before the ring's input registers. It is
  met, but thin.
- Shift-mode timing at a top needs the clock gate change that the integration notes give, and the shift Liberty models
  are written with the kit's clock gate arcs.
- The two SPEF views are equal, because the kit's extraction rules hold one model. The Liberty models leave out the
  exceptions that name a path, which the integration notes list. Pin access to the abstract from a top level was not
  tried.
- The RTL reading by Yosys's slang front end (in `make register-equivalence`) still leaves 76 unknown values, 79 in
  release 1.0.1: 74 from the tracker's bounds checks on reads whose index can't leave its arrays, and 2 from the
  parser's write of `prefetch_valid[fetch_beat[0]]`, whose one-bit index can't leave its two-bit vector. The
  `window_valid` write gave the other 3 and gives none now. The comparison takes each as 0, and the RTL was left as it
  is.

| Target | Specification | 800 MHz grade | 900 MHz grade | Run |
|---|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +177.5 ps at SS, TNS 0 everywhere | WNS +38.5 ps at SS, TNS 0 everywhere | `r18-release-1.1` |
| Hold, routed | no negative slack in either mode at any corner | +8.1 ps at FF in both modes | +8.1 ps at FF in both modes | `r18-release-1.1` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r18-release-1.1` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | 4.0 and 4.0 | `r18-release-1.1` |
| Read latency without contention | 12 cycles at most | 10 | 10 | `r18-release-1.1` |
| Standard cells | about 50,000 (ceiling 100,000) | 48,163 synthesized, 53,834 placed with scan, tree and repair | the same layout | `r18-release-1.1` |
| SLVT share | 25% of cells at most | 5.9% | the same layout | `r18-release-1.1` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.15% at freeze, 54.7% routed | the same layout | `r18-release-1.1` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.64%, VSS 1.38% at 47.3 mW | VDD 1.85%, VSS 1.56% at 53.2 mW | `r18-release-1.1` |
| Scan | eight chains | eight, 1,230 to 1,231 flip-flops, each shifts in the final netlist | the same layout | `r18-release-1.1` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, no overflow, 0 router violations, 0 opens and shorts | the same layout | `r18-release-1.1` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | the same layout | `r18-release-1.1` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 20 of 20 | the same | `r18-release-1.1` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | passes | `r18-release-1.1` |
| Four-state reset check | no unknown output after reset | 3 runs pass | the same netlist | `r18-release-1.1` |
| Equivalence to the RTL | every register proved | rtl check open (tool fault), 9,841 of 9,841 register bits by the stand-in | the same | `r18-release-1.1` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, rtl open | SIGNOFF OPEN, 27 checks passed, rtl open | `r18-release-1.1` |

| Mode | Corner | WNS at 800 MHz (ps) | WNS at 900 MHz (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +177.5 | +38.5 | 0 | +28.8 |
| functional | TT | +304.6 | +165.6 | 0 | +14.3 |
| functional | FF, 0.77 V, 0 C | +372.5 | +233.5 | 0 | +8.1 |
| scan shift | SS | +4,772.2 | +4,772.2 | 0 | +28.8 |
| scan shift | TT | +4,839.7 | +4,839.7 | 0 | +14.3 |
| scan shift | FF | +4,876.6 | +4,876.6 | 0 | +8.1 |

| Layout figure | 800 MHz grade | 900 MHz grade |
|---|---|---|
| Cell area | 7,976.4 um2 of standard cells, 2,247.2 um2 of macros | the same |
| Global route, router violations | 0 edges short of tracks, 0 violations | the same |
| Power on the workload | 47.29 mW (macros 24.65, clock 4.40, leakage 0.039 at TT) | 53.15 mW (macros 27.73, clock 4.94, leakage 0.039 at TT) |
| IR drop | VDD 1.64% (11.5 mV), VSS 1.38% | VDD 1.85% (12.9 mV), VSS 1.56% |
| Bump currents | 13.4 to 22.2 mA a bump, 67.6 mA on each net | 15.1 to 24.9 mA a bump, 75.9 mA on each net |
| Clock skew | 17.5 ps | 17.5 ps |

The record of run `r18-release-1.1` compares every figure with release 1.0.1.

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
| `make signoff` | layout to GDS, `signoff run signoff/lce.toml` and `signoff run signoff/lce_900.toml` in full on the one GDS, then the project's own checks, the hand-off views of both grades and the register comparison |
| `make bench`, `make bench-900` | `signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`, and the same with `signoff/lce_900.toml`, whose design description runs mclk at 1.111 ns |
| `make synth` | netlist in `build/synth/lce.v` with cells by unit, built for the 900 MHz period, at which layout closes too |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage from the database of the stage before |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty of the functional and the scan shift mode at SS and FF, netlist, SPEF, SDC, pin order, scan chains and grid specification; `make signoff` adds the IR reports and bump currents |
| `make scan-shift` | traces the chains in the final layout and shifts through each in the final netlist |
| `make cell-mix`, `make freeze-utilization` | SLVT share and utilization of the final layout, and utilization at RTL freeze |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-check` | four-state simulation of three bench runs, with no unknown output after reset |
| `make early`, `make early-900` | `signoff run --early` on the placed design at each grade |
| `make picture` | `doc/layout.png` |
| `make mutant-proof` | the proof that the packer's surviving mutant changes no register, outside CI, with sby |
| `make register-equivalence` | the final netlist compared with the RTL register by register; `make register-equivalence-fails` shows it failing on an inverted D input |
| `make rtl-pairing-case` | the matcher alone through the rtl check, with its netlist as written and with its arrays' names reversed in each row |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
