# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 at 800 MHz as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros,
with a power grid fed from flip-chip bumps.

![Placed lane, run r09-signoff-pass](doc/layout.png)

*Placed design of run `r09-signoff-pass`: the four macro pairs under their buses on the north edge, the eight bump
landings as groups of M9 straps, and the ring, scan, clock and reset pins on the south edge.*

## Status

The design is signed off: `make signoff` on commit `44c6cb8` (run `r09-signoff-pass`) rebuilt the layout and gave
SIGNOFF PASS with 28 checks passed and none open, and the project's own checks (four-state reset, scan shift through
every chain, floorplan, SLVT share, utilization at RTL freeze and the hand-off views) all passed. `signoff/pending` is
empty. Every figure below comes from that run and that commit unless its row names another run.

The RTL is frozen. The outline, 197.64 um by 98.82 um, gives 48.0% utilization of cells, taps and macros over the core
for the synthesized netlist, and the eight bump sites of the 50 um grid lie inside it (the plan's floorplan and power
sections). From here on an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

The same target on a fresh clone of commit `aa63c61` (run `r10-clean-rebuild`) rebuilt the layout and passed again,
with every recorded figure equal to those of `runs/signoff.csv`.

Left unchecked by the verdict: DRC runs the deck on 40 of the die's 200 windows in each run; the default draw and the
draws of seeds 2, 3 and 4 on the signed-off layout found no marker in a judged rule. The macros' power and layout are
the specification's 3 mW and their LEF, so power and IR drop are estimates. Three mutants survive in logic that no port
can show; run `r03-bench` gives the reasons.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +65.5 ps at SS in functional mode, TNS 0 everywhere | `r09-signoff-pass` |
| Hold, routed | no negative slack in either mode at any corner | +5.5 ps at FF (scan shift), +8.1 ps at FF (functional) | `r09-signoff-pass` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r09-signoff-pass` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r09-signoff-pass` |
| Read latency without contention | 12 cycles at most | 10 | `r09-signoff-pass` |
| Standard cells | about 50,000 (ceiling 100,000) | 48,441 synthesized, 54,090 placed with scan, tree and repair | `r09-signoff-pass` |
| SLVT share | 25% of cells at most | 4.1% | `r09-signoff-pass` |
| Outline and utilization | twice as wide as tall, 48% at RTL freeze | 197.64 x 98.82 um, 48.0% at freeze, 54.6% routed | `r09-signoff-pass` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.81%, VSS 1.31% at 47.2 mW (24.6 mW in the macros, estimate) | `r09-signoff-pass` |
| Scan | eight chains | eight, 1,230 to 1,231 flip-flops, each shifts in the final netlist | `r09-signoff-pass` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, no overflow, 0 router violations, 0 opens and shorts | `r09-signoff-pass` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | `r09-signoff-pass` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 28 of 30 and 19 of 20 | `r09-signoff-pass` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | `r09-signoff-pass` |
| Four-state reset check | no unknown output after reset | 3 runs pass | `r09-signoff-pass` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `r09-signoff-pass` |

| Mode | Corner | WNS (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +65.5 | 0 | +24.5 |
| functional | TT | +275.4 | 0 | +13.3 |
| functional | FF, 0.77 V, 0 C | +351.0 | 0 | +8.1 |
| scan shift | SS | +4,778.5 | 0 | +19.2 |
| scan shift | TT | +4,843.3 | 0 | +9.3 |
| scan shift | FF | +4,877.5 | 0 | +5.5 |

| Layout figure | Value |
|---|---|
| Cell area | 7,951.9 um2 of standard cells, 2,247.2 um2 of macros |
| Global route | 0 edges short of tracks |
| Router violations | 0 |
| Power on the workload | 47.16 mW (macros 24.63, clock 4.37) |
| IR drop | VDD 1.81% (12.6 mV), VSS 1.31% (9.2 mV) |
| Clock skew | 25.1 ps |

## Building

You need the sign-off command `signoff`, Verilator, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step. `make picture` needs Debian's
`pngquant`. Every result is built under `build/` from the committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design description, bench, coverage and mutants, placement, floorplan check, equivalence of the placed netlist, scan shift on the placed netlist, utilization at freeze, early sign-off, and the failing cases of the project's checks |
| `make signoff` | layout to GDS, `signoff run signoff/lce.toml` in full, then the project's own checks |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | netlist in `build/synth/lce.v` with cells by unit |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage from the database of the stage before |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC and pin order; `make signoff` adds the IR reports |
| `make scan-shift` | traces the chains in the final layout and shifts through each in the final netlist |
| `make cell-mix`, `make freeze-utilization` | SLVT share and utilization of the final layout, and utilization at RTL freeze |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-check` | four-state simulation of three bench runs, with no unknown output after reset |
| `make early` | `signoff run --early` on the placed design |
| `make picture` | `doc/layout.png` |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
