# Cattolica-LCE

Cattolica-LCE is one cache-line compression lane of a CXL memory-expansion controller. It compresses 64-byte host write
lines into one to three 128-bit beats on their way to DDR5, stores lines that don't shrink as raw lines, and rebuilds
compressed read lines on their way back to the host, at one line every four cycles in each direction at once. It is
built in ASAP7 at 800 MHz as one flat block of about 50,000 standard cells and eight 128x64 1R1W register-file macros,
with a power grid fed from flip-chip bumps.

![Placed lane, run r14-release-1.0.1](doc/layout.png)

*Placed design, drawn by `make picture` from the placed DEF of release run `r14-release-1.0.1` (the same file, byte for
byte, built in the working tree): the four macro pairs under their buses on the north edge, the eight bump landings as
groups of M9 straps, and the ring, scan, clock and reset pins on the south edge.*

## Release 1.0.1

Release 1.0.1 is commit `3a673b5`. `make signoff` on a fresh clone of that commit (run `r14-release-1.0.1`)
built the layout and every hand-off view from the committed files. The verdict is **SIGNOFF OPEN**: 27 checks passed
and the rtl check is open on the one row of `signoff/pending`, so the release is not signed off. Every figure below
comes from that run and that commit. The project's own checks (four-state reset, scan shift through every chain,
floorplan, SLVT share, utilization at RTL freeze, the hand-off views, the IR reports and the register comparison) all
passed. The test command passed on the same clone in 8 minutes.

The open row is a fault of the sign-off command. Its rtl check pairs the netlist's element `[i][k]` of the matcher's
two-dimensional register arrays with the RTL's element `[i][N-1-k]`, so it reports 360 of the matcher's registers as
different. On the matcher alone, the netlist as written fails and a copy with the names reversed in each row passes
(`make rtl-pairing-case`). `make register-equivalence` stands in: it compares the final netlist with the RTL register
by register, pairing array elements by their declared indexes, and proves all 9,841 register bits and 1,466 outputs
and macro inputs equal. The equivalence check proves the final netlist equal to the synthesized one, and the bench
passes on both netlists.

What changed from release 1.0 (commit `5e91023`, run `r13-release`), and why:

- The matcher and the packer give every array index a defined result, because synthesis warned that the RTL left
  some results open (`SV-254`, `SV-276`). The function is unchanged, and the lane plan lists the change.
- The matcher's `[[retimed]]` entry is gone, because synthesis moves none of its registers. The cause of the rtl
  check's 360 differences is the pairing fault above (run `r14-release-1.0.1`).
- The SDC views are plain SDC written from the final layout, one file for each mode and corner (`lce_func_ss.sdc` to
  `lce_shift_ff.sdc`), with each port's reference pin written out, and load in OpenSTA without the sign-off command.
  The SPEF views are extracted with the via resistances, as sign-off does, and `make views` checks that each SDC view
  reproduces sign-off's worst setup and hold at its corner within 1 ps (0.11 ps at most in this run). The files in
  `constraints/` keep the sign-off command's port budget helper, for the block's own sign-off.
- Timing repair put a clock inverter on scan chain 2, and the chain trace now passes through it.
- The run table's DRC column and the cell counts of runs `r01` and `r02` are corrected.

What the verdict leaves unchecked, sampled or open:

- The rtl check's register item is open, as above.
- DRC runs the deck on 40 of the die's 200 windows in each run. 49,822 markers lie in 14 rules that stock blocks break
  too, and are not judged.
- The macros' power and layout are the specification's 3 mW and their LEF, so power and IR drop are estimates, and
  LVS takes the macros as their LEF pins.
- One mutant survives, the packer's first-beat flag at `line_beat` 3. `make mutant-proof` shows it harmless by a proof
  in two parts, but no equivalence check of the whole lane at its ports concluded (run `r12-closure-signoff`).
- The scan shift simulation has no cell delays, so the lockup latch is checked for function only.
- The router writes the SDC views and resolves a different mclk reference pin from sign-off's at each corner; the
  slack still agrees within 0.11 ps. Shift-mode timing at a top needs the clock gate change that the integration
  notes give, and the shift Liberty models are written with the kit's clock gate arcs.
- The two SPEF views are equal, because the kit's extraction rules hold one model. The Liberty models leave out the
  exceptions that name a path, which the integration notes list. Pin access to the abstract from a top level was not
  tried.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, routed, sign-off's timing | no negative slack in either mode at any corner | WNS +85.2 ps at SS in functional mode, TNS 0 everywhere | `r14-release-1.0.1` |
| Hold, routed | no negative slack in either mode at any corner | +7.3 ps at FF in both modes | `r14-release-1.0.1` |
| Write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r14-release-1.0.1` |
| Raw-line write and read throughput | 4.0 cycles a line | 4.0 and 4.0 | `r14-release-1.0.1` |
| Read latency without contention | 12 cycles at most | 10 | `r14-release-1.0.1` |
| Standard cells | about 50,000 (ceiling 100,000) | 48,418 synthesized, 54,264 placed with scan, tree and repair | `r14-release-1.0.1` |
| SLVT share | 25% of cells at most | 3.6% | `r14-release-1.0.1` |
| Outline and utilization | twice as wide as tall, 19,500 to 19,531 um2, 48% at RTL freeze | 197.64 x 98.82 um (19,530.8 um2), 48.2% at freeze, 54.8% routed | `r14-release-1.0.1` |
| Static IR drop | 3% per rail at 1.25 times peak (2.4% at the workload's power) | VDD 1.79%, VSS 1.30% at 47.2 mW (24.6 mW in the macros, estimate) | `r14-release-1.0.1` |
| Scan | eight chains | eight, 1,230 to 1,231 flip-flops, each shifts in the final netlist | `r14-release-1.0.1` |
| Signal layers, routing | M1 to M7, no violation | M2 to M7, no overflow, 0 router violations, 0 opens and shorts | `r14-release-1.0.1` |
| DRC and LVS | no marker beyond a stock block's | 0 markers in judged rules, LVS clean | `r14-release-1.0.1` |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 100%; 29 of 30 and 20 of 20 | `r14-release-1.0.1` |
| March C- over all eight macros from the ring | passes in the final netlist | passes, with and without stuck-at faults | `r14-release-1.0.1` |
| Four-state reset check | no unknown output after reset | 3 runs pass | `r14-release-1.0.1` |
| Equivalence to the RTL | every register proved | rtl check open (tool fault), 9,841 of 9,841 register bits by the stand-in | `r14-release-1.0.1` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, rtl open | `r14-release-1.0.1` |

| Mode | Corner | WNS (ps) | TNS (ps) | Hold (ps) |
|---|---|---|---|---|
| functional | SS, 0.63 V, 100 C | +85.2 | 0 | +26.1 |
| functional | TT | +288.3 | 0 | +14.3 |
| functional | FF, 0.77 V, 0 C | +359.7 | 0 | +7.3 |
| scan shift | SS | +4,808.1 | 0 | +17.3 |
| scan shift | TT | +4,857.5 | 0 | +11.6 |
| scan shift | FF | +4,882.2 | 0 | +7.3 |

| Layout figure | Value |
|---|---|
| Cell area | 8,005.8 um2 of standard cells, 2,247.2 um2 of macros |
| Global route | 0 edges short of tracks |
| Router violations | 0 |
| Power on the workload | 47.18 mW (macros 24.61, clock 4.35) |
| IR drop | VDD 1.79% (12.5 mV), VSS 1.30% (9.1 mV) |
| Bump currents | 13.3 to 22.2 mA a bump, 67.4 mA on each net |
| Clock skew | 18.9 ps |

## Hand-off views

`make views` builds every view into `build/views/` from a checkout, after the layout if that is out of date, and
checks each one. The SDC views are checked against the figures of a sign-off run on the same layout, so build them
after `make signoff` or as part of it. `make signoff` adds the IR reports and the bump currents. "Cattolica-LCE integration notes" maps each
deliverable to its file and target and says what the top must supply and must not do.

| Deliverable | File |
|---|---|
| Layout, final netlist, abstract | `lce.gds`, `lce.v`, `lce.lef` |
| Timing models, functional and scan shift, SS and FF | `lce_slow.lib`, `lce_fast.lib`, `lce_shift_slow.lib`, `lce_shift_fast.lib` |
| Parasitics, constraints | `lce_slow.spef`, `lce_fast.spef`, `lce_func_ss.sdc`, `lce_func_tt.sdc`, `lce_func_ff.sdc`, `lce_shift_ss.sdc`, `lce_shift_tt.sdc`, `lce_shift_ff.sdc` |
| Pin order, scan chains, grid specification | `pins.txt`, `scan_chains.txt`, `grid.txt` |
| IR reports and bump currents | `ir_VDD.rpt`, `ir_VSS.rpt`, `ir_bumps.txt` |

## Building

You need the sign-off command `signoff`, Verilator, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
OpenSTA (`sta`), Yosys with its built-in slang front end, and the tools named in `tools/README.rst`, which also says
which tool runs each step. `make picture` needs Debian's
`pngquant`, and `make mutant-proof` needs SymbiYosys (`sby`) with Yices. Every result is built under `build/` from the committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: specification lock, design description, bench, coverage and mutants, placement, floorplan check, equivalence of the placed netlist, scan shift on the placed netlist, utilization at freeze, early sign-off, and the failing cases of the project's checks |
| `make signoff` | layout to GDS, `signoff run signoff/lce.toml` in full, then the project's own checks, the hand-off views and the register comparison |
| `make bench` | `signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | netlist in `build/synth/lce.v` with cells by unit |
| `make floorplan`, `make place`, `make cts`, `make route`, `make final` | each stage from the database of the stage before |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty of the functional and the scan shift mode at SS and FF, netlist, SPEF, SDC, pin order, scan chains and grid specification; `make signoff` adds the IR reports and bump currents |
| `make scan-shift` | traces the chains in the final layout and shifts through each in the final netlist |
| `make cell-mix`, `make freeze-utilization` | SLVT share and utilization of the final layout, and utilization at RTL freeze |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-check` | four-state simulation of three bench runs, with no unknown output after reset |
| `make early` | `signoff run --early` on the placed design |
| `make picture` | `doc/layout.png` |
| `make mutant-proof` | the proof that the packer's surviving mutant changes no register, outside CI, with sby |
| `make register-equivalence` | the final netlist compared with the RTL register by register; `make register-equivalence-fails` shows it failing on an inverted D input |
| `make rtl-pairing-case` | the matcher alone through the rtl check, with its netlist as written and with its arrays' names reversed in each row |

The lane plan (the specification), the interface specification, the integration notes and the design review are in
`doc/`, and the run table and the records of the runs in `runs/`.
