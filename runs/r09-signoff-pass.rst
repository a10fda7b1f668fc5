r09-signoff-pass: the whole sign-off passes on the frozen RTL
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``44c6cb8``: the layout of the frozen RTL with chain 7 ending on
the ring node, each bump fed on the seven straps under its pad, and the bench's run of March C- over faulty macros. The
layout was built by ``make final`` from the same scripts (placement to GDS in about five minutes at four threads). The
sign-off command took 19 minutes and gave::

   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed: four-state reset check (3 runs), scan shift through all eight chains of the final
netlist, floorplan check, SLVT share and utilization, utilization at RTL freeze, and the hand-off views. The run wrote
``runs/signoff.csv``.

.. list-table:: Timing, sign-off, extracted parasitics, 5% OCV (ps)
   :header-rows: 1

   * - Mode and corner
     - WNS (setup)
     - TNS
     - Hold
   * - func, SS
     - +65.5
     - 0
     - +24.5
   * - func, TT
     - +275.4
     - 0
     - +13.3
   * - func, FF
     - +351.0
     - 0
     - +8.1 (``ring_in_valid``)
   * - shift, SS
     - +4,778.5
     - 0
     - +19.2
   * - shift, TT
     - +4,843.3
     - 0
     - +9.3
   * - shift, FF
     - +4,877.5
     - 0
     - +5.5 (``u_regs.req`` to its synchronizer)

.. list-table:: Layout, power and drop
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 197.64 x 98.82 um, core 195.48 x 96.66 um
   * - Cells placed, cell area
     - 54,090 logic cells (48,441 synthesized), 7,951.9 um\ :sup:`2`
   * - Utilization (cells, taps and macros over the core)
     - 54.6% routed, 48.0% at RTL freeze
   * - SLVT share
     - 4.1% (2,230 of 54,090 logic cells)
   * - Global route overflow
     - 0 edges short of tracks; one gcell edge 1 track over the adjusted capacity with free tracks left
   * - Router violations, sign-off routing check
     - 0, 0 opens, 0 shorts, no net above M7
   * - DRC
     - 0 markers in the judged rules; 47,683 markers in 14 rules that stock blocks also break, not judged
   * - LVS
     - pass
   * - Power on the workload
     - 47.16 mW, of it 24.63 mW in the macros and 4.37 mW in the clock
   * - Static IR drop
     - VDD 1.81% (12.6 mV), VSS 1.31% (9.2 mV), limit 2.4%
   * - Clock skew, port skew
     - 25.1 ps; 9.1 ps at the mclk port registers
   * - Coverage, mutants
     - 100% lines and branches; 28 of 30 and 19 of 20

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``r08-freeze-outline``
     - This run
   * - Verdict
     - SIGNOFF FAIL (crossings, ir, drc)
     - SIGNOFF PASS
   * - IR drop, VDD and VSS
     - 3.26% and 1.91%
     - 1.81% and 1.31%
   * - Setup at SS, functional
     - +75.1 ps
     - +65.5 ps
   * - Hold at FF
     - +5.7 ps
     - +5.5 ps
   * - Control mutants caught
     - 18 of 20
     - 19 of 20

The worst VDD drop is still in the north-west corner, 55 um from the nearest VDD bump. The stitch order changed the
placement, and the worst setup path, again in the parser's window, has 9.6 ps less slack than in run
``r08-freeze-outline``.

What this run did not check
---------------------------

DRC ran the deck on 40 of the die's 200 windows, drawn by the command. The macros are black boxes taken as their LEF
pins, and their power is the 3 mW each that the specification gives, so power and IR drop are estimates. Activity
comes from a run without cell delays, so glitch power is left out. The scan shift simulation has no cell delays, so
the lockup latch is checked for function only, and its timing rests on the shift-mode timing above. Three mutants
survive in logic that no port can show (run ``r03-bench`` gives the reasons): the rebuild stage's compare for
dictionary entry 15, the packer's first-beat flag at ``line_beat`` 3, and the rebuild stage's push pointer while no
group is valid.
