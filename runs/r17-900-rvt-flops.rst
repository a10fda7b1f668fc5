r17-900-rvt-flops: 900 MHz with RVT flip-flops, signed off at both grades
=========================================================================

The flow's don't-use list bars SLVT flip-flops, latches and clock gates, and the parser sets its window valid bits by
slot (commit ``219b182``). Synthesis and layout ran at 1.111 ns as in run ``r16-900-first``. Synthesis gave 48,171
cells, 4,139 of them SLVT (8.6%): 2,594 in the parser and 694 in the rebuild stage, the two loops that missed in run
``r15-900-baseline``. The layout has no SLVT sequential cell. The flow's own final report read +28.7 ps of setup at
slow and +7.7 ps of hold at fast; sign-off reads via resistance and gave more setup slack.

``make signoff`` then ran both configurations on the one GDS in the working tree, with the project's checks after
them::

   SIGNOFF FAIL lce (not signed off): 27 passed; failed: record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lce_900 (not signed off): 27 passed; failed: record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

At each grade the record check failed only because the figures moved (the 800 MHz setup slack from +85.2 to +177.5 ps)
or had no rows yet (``lce_900``), which a recorded run renews. The rtl check is open on the tool row at both grades,
with the same 360 registers as in release 1.0.1.

.. list-table:: Worst slack of run r17-900-rvt-flops (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, 900 MHz
     - Setup, 800 MHz
     - Hold, both grades
   * - functional SS
     - +38.5
     - +177.5
     - +28.8
   * - functional TT
     - +165.6
     - +304.6
     - +14.3
   * - functional FF
     - +233.5
     - +372.5
     - +8.1
   * - scan shift SS, TT, FF
     - +4,772.2, +4,839.7, +4,876.6
     - the same
     - +28.8, +14.3, +8.1

Against the baseline of run ``r15-900-baseline``, ``scripts/endpoint_table.tcl`` on this run's database and SS
parasitics gives, for the endpoints under 100 ps at 900 MHz:

.. list-table:: Endpoints under 100 ps at 900 MHz, functional mode, SS, against the baseline
   :header-rows: 1

   * - Unit
     - Endpoints under 100 ps
     - Worst (ps)
     - Worst in ``r15-900-baseline`` (ps)
     - Port paths
   * - Parser
     - 20
     - +45.9
     - -53.8
     - 0
   * - Rebuild stage
     - 26
     - +83.7
     - -43.2
     - 0
   * - Read egress
     - 145
     - +38.5
     - +8.9
     - 145
   * - Tracker
     - 17
     - +43.0
     - not under 0
     - 0
   * - Matcher, packer
     - 4 and 3
     - +80.8 and +77.8
     - not under 0
     - 0

TNS is 0 in every mode and corner at both grades. The worst 900 MHz path is now a port path, ``hr_ready`` through a
hold buffer into the read egress's output flip-flops, whose budget inside is 486 ps; the parser and the rebuild stage
have more slack. Hold at FF is +8.1 ps in both modes under both configurations (+7.3 ps in release 1.0.1).

Power on the workload is 47.29 mW at 800 MHz and 53.15 mW at 900 MHz (macros 24.65 and 27.73 mW, clock 4.40 and
4.94 mW, leakage 0.039 mW at TT in both). Static IR drop is 1.64% (VDD) and 1.38% (VSS) at 800 MHz, and 1.85% and
1.56% at 900 MHz, against 2.4%. The bumps bring 67.6 mA a net at 800 MHz and 75.9 mA at 900 MHz (15.1 to 24.9 mA a
bump). SLVT is 5.9% of the 53,834 placed logic cells, and utilization 54.7% routed and 48.15% at freeze.

The project's checks passed apart from the views: the 800 MHz constraint view at SS was 1.15 ps off sign-off's setup,
because the router's session ranked the register clock pins by its fallback and took another reference pin than
sign-off, and the 900 MHz views could not be written at all, since the writer did not resolve the period read from the
environment. The writer now resolves it, and OpenROAD writes the views from the final DEF as sign-off reads the layout
(commit ``72ab8a4``). ``make views`` then passed on this layout, with all twelve constraint views within 0.001 ps of
sign-off's worst setup and hold at both grades.
