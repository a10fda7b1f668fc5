r06-route-fix: routed layout with the trial's open items closed
===============================================================

Run ``r05-route-trial`` left three faults, each fixed at its cause in commit ``bbc1f5b``:

- The scan-enable buffers and their nets had the same names, which broke the reading of extracted parasitics for all
  256 of those nets. The nets now have names of their own.
- ``mrst_n`` and ``rrst_n`` kept a hold check in scan shift and failed it by 13 ps into ``u_mreset_sync``. They are now
  bounded in scan shift as in functional mode, since they are asynchronous and enter only through synchronizers.
- Two M9 spacing violations on VSS beside the bump landing at (125, 75) um, where the landing stopped 0.12 um and
  0.28 um short of two VSS straps. Each landing now covers every M9 strap of its own net within 1 um (the wide-metal
  spacing) and each M8 strap of its own net that it crosses, so that its vias lie inside it, and the other net's straps
  stop 1 um clear of it. No strap is removed. A first version that covered only the M9 straps gave 14 violations,
  where the landing's own M8-M9 vias stood 0.72 um out of it.

The flow ran from a new placement through the final stage with 4 threads.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``r05-route-trial``
     - ``r06-route-fix``
   * - Router violations
     - 2
     - 0
   * - Setup at SS, flow's final report
     - +67.0 ps
     - +59.3 ps
   * - Hold at FF, flow's final report
     - +8.8 ps
     - +8.8 ps
   * - Cells, utilization
     - 57,772, 53.3%
     - 57,790, 53.3%
   * - Sign-off slack, scan-shift hold
     - -13 ps on 2 endpoints
     - pass
   * - Sign-off parasitics
     - fail on 256 nets
     - pass, every one of 54,960 loaded nets annotated

Sign-off
--------

``signoff run --only slack,clocks,electrical,routing,parasitics`` on the final DEF and GDS of this run took about 19
minutes, and every group passed: slack 36 of 36, clocks 16 of 16, electrical 13 of 13, routing 6 of 6, parasitics 3
of 3.

.. list-table:: Worst slack from sign-off (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - func
     - SS
     - +78.8
     - +28.1
     - +287
     - +124
   * - func
     - TT
     - +241.7
     - +15.2
     - +399
     - +82
   * - func
     - FF
     - +324.3
     - +9.0
     - +461
     - +56
   * - shift
     - SS
     - +4,827
     - +28.1
     - +5,637
     - +118
   * - shift
     - TT
     - +4,872
     - +15.2
     - +5,749
     - +74
   * - shift
     - FF
     - +4,893
     - +9.0
     - +5,811
     - +49

The thinnest hold path, +9.0 ps at FF in both modes, runs from ``ring_in[5]`` to ``u_ring_node.in_word[5]``.

Not checked here
----------------

DRC, LVS, antennas, power, the sign-off drop and gate-level simulation have not run on this layout. The wider M9
landings have been checked by the router only, not by the DRC deck. The router also printed one warning of an M5
spacing issue among cells, supply, fill or blockages that it did not count (DRT-9916).
