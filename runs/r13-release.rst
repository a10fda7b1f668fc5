r13-release: release 1.0 from a fresh clone
===========================================

A fresh clone of commit ``5e91023`` ran the test command (``.ci/run`` with an empty ``HOME``, 11 minutes, 12 steps
passed), and then ``make signoff SIGNOFF_ARGS=--record`` in the same clone. The target built the clock tree, routing
and GDS from the placed database that the test command had left, ran the whole sign-off, then the project's own
checks, and wrote every hand-off view. It took 24 minutes::

   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off command and 7 project checks ran; see the verdict above

``make views`` inside the target wrote and checked all 14 views from the clean checkout: GDS, LEF, netlist, both SPEF
files, the functional and scan shift Liberty models at SS and FF, both SDC files, the pin order, the scan chain view
and the grid view. ``make view-ir`` added the IR reports and the bump currents. The ``runs/signoff.csv`` written by
this run equals that of run ``r12-closure-signoff`` in every figure, so the committed scripts repeat the signed-off
layout exactly at a pinned thread count.

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, functional, SS, TT and FF
     - +40.0, +270.8 and +344.5 ps, TNS 0
   * - Setup WNS, scan shift, SS, TT and FF
     - +4,779.8, +4,844.4 and +4,878.4 ps, TNS 0
   * - Hold, both modes, SS, TT and FF
     - +27.0, +15.8 and +9.4 ps
   * - Cells, cell area, utilization
     - 48,441 synthesized, 54,072 placed, 7,972.0 um\ :sup:`2`, 54.7% routed, 48.0% at RTL freeze
   * - Outline
     - 197.64 x 98.82 um, 19,530.8 um\ :sup:`2`
   * - SLVT share
     - 2.4%
   * - Routing, DRC, LVS
     - 0 router violations, 0 judged DRC markers, LVS clean
   * - Power, IR drop
     - 47.17 mW (macros 24.63, clock 4.37), VDD 1.81%, VSS 1.31%
   * - Bump currents
     - 13.3 to 22.2 mA a bump, 67.38 mA on each net against 67.43 mA from the power
   * - Clock skew
     - 23.4 ps
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

Left unchecked: DRC judged 40 of 200 windows, the macros' power and layout are estimates, 36 compare points of the
matcher rest on random runs (run ``r11-matcher-equivalence``), mutant 26 survives with a proof in parts only, and the
scan shift simulation has no cell delays.
