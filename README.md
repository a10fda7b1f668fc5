# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 at 800 MHz as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros,
with a power grid fed from flip-chip bumps.

![Placed lane, run r04-reset-check](doc/layout.png)

*Placed design of run `r04-reset-check`: the four macro pairs under their buses on the north edge, the ring, scan, clock and
reset pins on the south edge.*

## Status

The design is not signed off. The RTL, the testbench, the constraints and the flow through placement are in place, and
the trial netlist meets 1.25 ns after placement. The clock tree, routing and GDS (run `r06-route-fix`) reach a layout
with no router violation, and the whole sign-off on it (run `r07-signoff-first`) ends SIGNOFF OPEN: 27 checks pass, and
the one open item, in `signoff/pending`, is DRC's M9 maximum width at the eight bump landings.

The layout figures come from the scripts of commit `bbc1f5b`, and the sign-off figures from that layout judged with the
sign-off configuration of commit `d551eca`. Each row names its run, recorded in `runs/`. Run `r04-reset-check`
has the same RTL and placement scripts as `bbc1f5b` but for the scan-enable net names and the bump landings.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 1.25 ns | no negative slack | WNS +108.3 ps, TNS 0 after placement, ideal clocks | `r04-reset-check` |
| Setup and hold, routed, sign-off's timing | no negative slack in either mode at any corner | setup +78.8 ps at SS, hold +9.0 ps at FF | `r06-route-fix` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r03-bench` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r03-bench` |
| Read latency without contention | 12 cycles at most | 10 | `r03-bench` |
| Standard cells | about 50,000 (ceiling 100,000) | 48,449 at dictionary depth 16 (46,754 at depth 8) | `r04-reset-check`, `r01-synth` |
| SLVT share | 25% of cells at most | 5.2% | `r04-reset-check` |
| Outline and utilization | twice as wide as tall, 48% at RTL freeze | 200 x 100 um, 52.2% | `r04-reset-check` |
| Static IR drop | 3% at 1.25 times peak (2.4% at the workload's power) | 1.42% at 47.1 mW (24.6 mW in the macros) | `r07-signoff-first` |
| Scan | eight chains | eight, 1,231 to 1,232 flip-flops | `r02-place` |
| Signal layers, routing | M1 to M7, no violation | routed on M2 to M7, 0 router violations | `r06-route-fix` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 28 of 30 and 18 of 20 | `r03-bench`, `r04-reset-check` |
| Four-state reset check | no unknown output after reset | 3 runs pass | `r04-reset-check` |
| DRC | no marker beyond a stock block's | 8 markers of M9.W.5 (maximum width) at the bump landings | `r07-signoff-first` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, DRC open | `r07-signoff-first` |

Open items: the bump landings must be rebuilt from M9 straps of at most 2 um; the outline must be sized for 48% at RTL
freeze; the hand-off views, `make signoff` and the scan shift simulation are still to come.
Four mutants survive the bench because no port can show them; they are listed with their reasons in the bench's
record.

## Building

You need the sign-off command `signoff`, Verilator, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which also says which tool runs each step. `make picture` needs Debian's
`pngquant`. Every result is built under `build/` from the committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design description and bench, placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench` |
| `make synth` | netlist in `build/synth/lce.v` with cells by unit |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage from the database of the stage before |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed design |
| `make picture` | `doc/layout.png` |

The lane plan (the specification), the interface specification and the design review are in `doc/`, and the run
table and the records of the runs in `runs/`.
