r05-route-trial: first clock tree, routing and GDS
==================================================

The placement of commit ``8682378`` (run ``r04-reset-check``'s RTL) was taken through the clock tree, global and
detailed routing, filler cells, the final report and the GDS, with the stage scripts of this commit, in a copy of the
flow's work folder. Threads were pinned at 4, and a second run from a fresh copy gave a byte-identical DEF.

Stages
------

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Run time
     - Setup at SS, WNS / TNS (ps)
     - Hold at FF, WNS / TNS (ps)
     - Hold buffers
     - Other
   * - Clock tree and repair
     - 39 s
     - +72.0 / 0
     - +10.1 / 0 (before repair -155.3 / -7,541 on 401 endpoints)
     - 1,335
     - 303 clock buffers, utilization 53.0%
   * - Global route and repair
     - 24 s
     - +47.3 / 0
     - +10.6 / 0
     - 669
     - no overflow, 23.8% of tracks used (M4 30.7%), 464 mm of wire
   * - Detailed route
     - 31 s
     - none
     - none
     - none
     - 2 router violations after 7 rounds
   * - Final report and GDS
     - 33 s
     - +67.0 / 0
     - +8.8 / 0
     - none
     - 57,772 cells, utilization 53.3%

``mclk`` reaches the flip-flops 284.5 to 304.5 ps after the port at SS and 125.9 to 139.9 ps at FF, a spread of about
20 ps. ``rclk`` is delayed by six buffers to a mean of 299.9 ps, level with ``mclk``, because scan shift times the two
clocks together. The macros are clocked 21 to 79 ps ahead of the registers that drive them at SS (8 to 35 ps at FF),
and hold into every macro is met before any repair.

Decisions
---------

The macros' clock pins are taken off the clock before the tree is built and hung back on it afterwards, each through its
own ``BUFx10`` beside its pins. Each macro's two clock pins load 50 fF, and hanging them straight on the tree slowed
whole branches: 6,269 hold buffers, against about 1,100 with a buffer for each macro.

Without a delay on ``rclk``, seven scan-shift hold paths failed by up to 126 ps, from the ring's registers into the
acknowledge synchronizer and ``scan_out[7]``.

M5 is blocked over the macros' pin columns. Otherwise the router left 448 violations at the pin edges of
``u_crb.u_ram_hi`` and ``u_rrb.u_ram_hi``, where an M5 track falls on the pin and its via lands within 24 nm of the
macro's own M4 supply stripe. With the blockage 2 violations remain.

Sign-off on the trial layout
----------------------------

``signoff run --only slack,clocks,electrical,routing`` on the final DEF of this trial (a scratch configuration pointing
at it):

.. list-table:: Sign-off items
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup
     - +85 ps at every corner in both modes
   * - slack, hold
     - functional mode passes at every corner (about +9 ps at FF); scan shift fails by 13 ps on 2 endpoints, from
       ``mrst_n`` into ``u_mreset_sync``
   * - clocks, electrical, routing
     - pass (16 of 16 items)
   * - parasitics
     - fails on a placement of the earlier scripts: the scan-enable buffers and their nets share names, which breaks
       the reading of the extracted parasitics for all 256 of them

Open
----

- The scan-enable nets need names of their own.
- ``mrst_n`` and ``rrst_n`` are bounded in functional mode but keep a hold check in scan shift, which the flow does
  not repair.
- The 2 router violations are M9 spacing on VSS beside the bump landing at (125, 75) um, where the landing stops 0.12 um
  and 0.28 um short of two VSS straps.
- Hold repair in both modes at once was tried and dropped: the shift corners got no wire estimate and global route
  then added 4,291 hold buffers.
- DRC, LVS, power, the sign-off drop and gate-level simulation have not run on a routed design.
