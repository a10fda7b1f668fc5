Cattolica-LCE integration notes
===============================

The lane is delivered as a hard block of 197.64 um by 98.82 um with its own power grid up to M9. Its signal pins are on
the north and south edges, its supply lands on the M9 straps under eight flip-chip bumps, and its timing is given by a
Liberty model for each corner. You build every view from a checkout with ``make views``, which first builds the layout
if it is out of date.

Views
-----

.. list-table:: Hand-off views in ``build/views/``
   :header-rows: 1

   * - File
     - Make target
     - Contents
   * - ``lce.gds``
     - ``make view-gds``
     - the routed layout with the kit's cells merged in; the register-file macros are empty cells that you replace with the memory's own layout
   * - ``lce.lef``
     - ``make view-lef``
     - abstract: outline, signal pins on M5 and M7, VDD and VSS on M9 at the bump landings, every layer from M1 to M9 blocked over the outline
   * - ``lce_slow.lib``
     - ``make view-lib-slow``
     - timing model at SS, 0.63 V, 100 C
   * - ``lce_fast.lib``
     - ``make view-lib-fast``
     - timing model at FF, 0.77 V, 0 C
   * - ``lce.v``
     - ``make view-netlist``
     - final netlist without taps and fillers
   * - ``lce_slow.spef``, ``lce_fast.spef``
     - ``make view-spef``
     - parasitics extracted from the routed layout
   * - ``lce_func.sdc``, ``lce_shift.sdc``
     - ``make view-sdc``
     - constraints of the functional and the scan shift mode
   * - ``pins.txt``
     - ``make view-pins``
     - pin order: name, edge, layer and position of every signal pin
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt``
     - ``make view-ir``
     - static IR drop of each supply net from the last ``make signoff``, which runs this target itself

Each Liberty model is written in a session that has only its own corner's libraries and parasitics loaded, so that the
fast model carries the fast clock-to-output. The constraints read for it leave out ``set_driving_cell``, which would
otherwise add the driving cell's delay on the clock port to every arc.

The kit's extraction rules hold a single model, so the two SPEF files are equal. Sign-off extracts its own parasitics
at maximum and minimum RC for the slow and the fast corner.

Pins and floorplan
------------------

The four data buses leave by the north edge in the order host write in, host read out, memory read in and memory write
out, each on one quarter of the edge, with pins 0.32 um apart that alternate between M5 and M7. The ring, scan, clock
and reset pins are on the south edge, 1 um apart. ``flow/pins.txt`` gives every position, and the plan's floorplan
section gives the reasons.

The block uses M1 to M7 for signals and M8 and M9 for its grid, so nothing at the top may route over it. Supply enters
only through the bumps. Each bump lands on the seven M9 straps under its 16 um pad, which the abstract shows as the
net's pin shapes, at the sites in the plan's bump table. The grid is specified in the plan's power section, with its
straps by layer, and built by ``flow/grid.tcl`` and ``flow/bumps.tcl``.

Timing model
------------

The models describe the functional mode. Clock latency is included in every arc, since the clock trees of ``mclk`` and
``rclk`` are built inside the block. Note that the model leaves out the constraints that name a path by ``-to`` or
``-through``: the 1,250 ps bound on ``scan_out``, the bounds between ``mclk`` and ``rclk``, and the hold false paths
between them. Those paths lie inside the block or end at scan ports, and sign-off times them at block level. Scan shift
is not modelled, so a top-level scan timing run must use the block's netlist and parasitics.

Scan
----

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high and both clocks at 10 ns, in phase.
A chain inverts where it has an odd number of inverting stages, which depends on the layout, so read the lengths and
polarities from ``build/scan-shift/chains.txt`` that ``make scan-shift`` writes from the final layout.
``scan_out[7]`` comes from an ``rclk`` register, behind a lockup latch.
