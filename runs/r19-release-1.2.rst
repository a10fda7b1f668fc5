r19-release-1.2: line counters by functional ECO, signed off at both grades
===========================================================================

Release 1.2 puts the RAW_LINES and POISONED_LINES counters into release 1.1's routed layout by a functional ECO. This
record gives the ECO's start, its stages and their figures, the release run, and a comparison with release 1.1.

Start
-----

The ECO starts from release 1.1's routed database, which the flow rebuilds from this repository's release 1.1
sources (commit 72ab8a4, run r18-release-1.1). The start stage compares the rebuilt files with the digests below and
stops on a difference.

.. code-block:: text

    0632b5c08052fd93b111d546e5c259b757202bd2c99a042b64fc06579625b350  def  6_final.def
    0de640d23032689b0a4515f6504da20c549d0508d5de6b7760ef03e94bf30237  gds  6_final.gds

The DEF's digest is the SHA-256 of the file. A GDS stores the time at which it was written in its library and
structure headers, so two builds of the same layout never have the same SHA-256. The release 1.1 GDS built from a
clean clone of main at dab3ef1 had SHA-256 fcf2ca74f7cf407e8f8ac123def4e9f0bdb4e46aeaf780f4eecc6d93b2b8f0b4, and two
rebuilds here had d6db2931 and 91c9fd45 (first eight digits). The GDS digest above is therefore taken with the twelve
date words of each library and structure header set to zero. Both digests were computed on a rebuild here, and three
later rebuilds matched them, the release run's among them.

The start stage of the release run rebuilt release 1.1's layout in the fresh clone, and both files matched::

   release_digest: build/flow/results/asap7/lce/base/6_final.def matches the record's 6_final.def
   release_digest: build/flow/results/asap7/lce/base/6_final.gds matches the record's 6_final.gds

``make eco-start-fails`` then saw the check reject a copy of the DEF with one comment line added.

Release run
-----------

A fresh clone of commit ``bb33845`` ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME``, which rebuilt
release 1.1's layout, applied the ECO and ran the sign-off command on the ECO's GDS at both grades::

   SIGNOFF OPEN lce (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lce_900 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Both grades are open on the rtl check's register item alone, the tool row of ``signoff/pending``: the same 360 of the
matcher's registers paired with the wrong RTL element, tried again on the ECO's netlist. Every other check passed at
both grades, the frozen check against the rebuilt release 1.1 DEF among them. The project's own checks all passed in the
same run: the start check failing on a changed DEF, the patch proved against the new netlist and failing on a swapped
pin, the snapshot assertion failing without the restart wait, the four-state reset check, the scan shift through all
eight chains, the floorplan and chain check on the ECO layout, the SLVT share (5.9%), the utilization at freeze
(48.15%), all 26 views with their checks, the LEF pins against release 1.1's (650 of 650 equal), the IR reports and bump
currents of both grades, and the register comparison (9,950 of 9,950 register bits) with its failing case. The run wrote
the rows of both configurations in ``runs/signoff.csv``. The test command (``.ci/run`` with an empty ``HOME``) then
passed on the same clone, 14 steps in 19.4 minutes.

The ECO's final DEF of the release clone has the SHA-256 of the one built in the working tree
(``3f219b42``, first eight digits), so the picture drawn there is this layout's.

ECO stages
----------

The patched RTL synthesized to 49,184 cells, against 48,163 for release 1.1. The whole netlist came out structurally
different, because synthesis is placement-aware and global, so the patch is taken by function: the register
comparison, run on the two netlists, proved 9,820 of release 1.1's 9,848 register bits equal, found 28 changed
(``u_regs.req``, the 11 BIST snapshot bits, whose load now waits for the restart, and the 16 ``ring_out`` bits behind
the wider read select) and 109 new, with no output or macro pin changed::

   eco-patch: 109 new, 28 changed, 0 removed registers, 474 cells in the patch, 225 s

``make eco-patch-check`` rebuilt release 1.2's function from release 1.1's netlist and the patch, and proved it equal
to the new netlist (9,957 of 9,957 register bits, 1,466 of 1,466 outputs and macro pins). With pins A1 and C of the
OA211 that drives ``u_regs.req`` swapped, the same proof names ``u_regs.req`` as different.

.. list-table:: ECO stages, each in about 20 s or less on 4 threads
   :header-rows: 1

   * - Stage
     - What it did
   * - patch
     - 585 cells added (109 flip-flops as scan flip-flops, 474 gates, 2 port buffers), 28 data inputs moved to their
       new cones, 68 cells that nothing read removed (the old read select and ring node read path, the old request
       and snapshot enables, and five repair buffers on them)
   * - placement
     - 593 new cells legalized with every start cell locked: 0 start cells moved, largest move of a new cell 14.6 um.
       The 32 new ``rclk`` flip-flops were placed among ``u_regs``'s own ``rclk`` flip-flops, on one new leaf
       (BUFx12f); the 77 new ``mclk`` flip-flops on three new leaves (BUFx10, BUFx6f, BUFx10). Chains went from 1,230
       to 1,231 to 1,243 to 1,244 flip-flops, chain 7 handing 19 from its ``mclk`` end to chains 0 to 6.
   * - routing
     - 762 nets routed incrementally, 0 router violations after the third pass
   * - repair
     - new cells first: 1 slew buffer and 4 hold buffers (7 cells in all with the shift-mode crossing repair); no
       start cell resized; then the flow's final stage, fill and GDS
   * - finish
     - the flow's own report: setup WNS +28.7 ps at SS (1.111 ns), hold +6.7 ps at FF, as release 1.1's (+28.7,
       +7.7) in the flow's own extraction

Each new leaf buffer was sized in placement to arrive with the leaves on its parent net, taking also how much it slows
them. At placement estimates::

   eco_place: eco_clkbuf_leaf_0_rclk as BUFx12f arrives at 296.4 ps late at slow against 293.2 on its siblings (286.2 without it), 131.7 early at fast against 130.3 (127.6)
   eco_place: eco_clkbuf_leaf_0_mclk as BUFx10 arrives at 305.2 ps late at slow against 305.1 on its siblings (303.4 without it), 145.9 early at fast against 145.9 (145.2)
   eco_place: eco_clkbuf_leaf_1_mclk as BUFx6f arrives at 305.6 ps late at slow against 305.1 on its siblings (303.8 without it), 144.6 early at fast against 145.9 (145.2)
   eco_place: eco_clkbuf_leaf_2_mclk as BUFx10 arrives at 300.5 ps late at slow against 299.1 on its siblings (297.3 without it), 142.5 early at fast against 142.2 (141.5)

Four trial runs of the stages on this machine's working tree, before the release commit, decided their final form:

- The first placement put the new flip-flops at the mean of their connections. The ``rclk`` ones then sat half the
  die from the ring clock's tree, and their leaf arrived about 130 ps after the other ``rclk`` leaves, against E1's
  fix. They are now placed among their unit's ``rclk`` flip-flops, and the leaf is sized as above.
- The new logic first took ``hr_ready`` and ``mw_ready`` from the port buffers' outputs, whose nets carry the port
  paths; the ``hr_ready`` path into the read egress then lost 33 ps in the flow's timing (-4.8 ps at 1.111 ns). Each
  port now feeds the new logic through a buffer of its own beside the port buffer, and the path is back at +28.7 ps.
- Repair first mended hold anywhere to the flow's 10 ps margin once the new cells were done. That resized 404 start
  cells and added 418 hold buffers for endpoints that release 1.1 had signed off between 0 and 10 ps. Repair outside
  the new cells now mends hold only where it fails, and found nothing to mend.
- The first DEF gave the new flip-flops their names with bare brackets, where the database keeps the netlist's
  brackets escaped, so sign-off's extraction could not annotate 233 nets. The names are escaped now.

Frozen figures
--------------

Both sign-off runs gave the same figures, and every item of the frozen check passed with its exceptions used:

.. list-table:: Frozen figures of both sign-off runs
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 600: 109 flip-flops, 474 gates of the patch, 2 port buffers, 4 clock leaf buffers, 4 scan enable buffers and
       7 cells of repair
   * - ``cells_removed``
     - 68, each named under ``except``
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 908: the 762 nets that the routing stage routed, up to 14 more after repair, and about 130 that the router moved
       beside them

``placement`` and ``clock_tree`` passed with ``frozen.except`` allowing 68 and 113 changes (the 109 new flip-flops as
sinks and the four new leaf buffers); ``ports``, ``pins``, ``pin_order`` and ``outline`` have no change.

Hold at FF around the clock changes
-----------------------------------

``scripts/eco_hold.tcl`` timed sign-off's database and FF parasitics of each run with each mode's constraints, before
(release 1.1, the sign-off run of ``r18-release-1.1``'s layout on this machine) and after (the ECO layout's sign-off
run). The touched leaves are the four new ones and every leaf on the same parent nets. Hold does not depend on the
mclk period, and both modes gave the same figure on every leaf.

.. list-table:: FF hold (ps), before and after the ECO
   :header-rows: 1

   * - Path or leaf
     - Modes
     - Release 1.1
     - Release 1.2
     - Parent net
   * - ``ring_in`` into the ring node
     - func and shift
     - +8.1
     - +7.9
     - -
   * - ``u_regs.req`` into its synchronizer
     - shift
     - +21.0
     - +53.6
     - -
   * - ``eco_clknet_leaf_0_mclk``
     - func and shift
     - new leaf
     - +25.9
     - ``clknet_4_13__f_mclk``
   * - ``eco_clknet_leaf_1_mclk``
     - func and shift
     - new leaf
     - +26.7
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_142_mclk``
     - func and shift
     - +15.0
     - +14.9
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_143_mclk``
     - func and shift
     - +17.1
     - +17.1
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_144_mclk``
     - func and shift
     - +15.9
     - +14.3
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_145_mclk``
     - func and shift
     - +17.7
     - +16.1
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_146_mclk``
     - func and shift
     - +15.8
     - +15.8
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_147_mclk``
     - func and shift
     - +17.1
     - +17.2
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_148_mclk``
     - func and shift
     - +14.9
     - +14.7
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_149_mclk``
     - func and shift
     - +19.6
     - +19.7
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_150_mclk``
     - func and shift
     - +18.9
     - +18.7
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_151_mclk``
     - func and shift
     - +19.4
     - +18.3
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_152_mclk``
     - func and shift
     - +18.9
     - +18.8
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_153_mclk``
     - func and shift
     - +18.9
     - +18.7
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_154_mclk``
     - func and shift
     - +19.0
     - +18.6
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_155_mclk``
     - func and shift
     - +18.9
     - +18.6
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_156_mclk``
     - func and shift
     - +20.0
     - +19.4
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_157_mclk``
     - func and shift
     - +20.4
     - +20.0
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_158_mclk``
     - func and shift
     - +15.8
     - +13.9
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_159_mclk``
     - func and shift
     - +16.4
     - +16.3
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_160_mclk``
     - func and shift
     - +17.7
     - +17.4
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_161_mclk``
     - func and shift
     - +18.5
     - +16.8
     - ``clknet_4_13__f_mclk``
   * - ``clknet_leaf_162_mclk``
     - func and shift
     - +15.9
     - +15.8
     - ``clknet_4_13__f_mclk``
   * - ``eco_clknet_leaf_2_mclk``
     - func and shift
     - new leaf
     - +18.5
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_197_mclk``
     - func and shift
     - +16.3
     - +16.5
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_198_mclk``
     - func and shift
     - +16.0
     - +16.2
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_199_mclk``
     - func and shift
     - +14.7
     - +14.7
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_200_mclk``
     - func and shift
     - +15.6
     - +15.6
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_201_mclk``
     - func and shift
     - +15.4
     - +15.4
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_202_mclk``
     - func and shift
     - +17.0
     - +16.2
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_203_mclk``
     - func and shift
     - +15.6
     - +15.6
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_204_mclk``
     - func and shift
     - +14.9
     - +14.8
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_205_mclk``
     - func and shift
     - +14.8
     - +14.8
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_206_mclk``
     - func and shift
     - +13.6
     - +12.4
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_207_mclk``
     - func and shift
     - +13.6
     - +12.2
     - ``clknet_4_17__f_mclk``
   * - ``clknet_leaf_208_mclk``
     - func and shift
     - +13.3
     - +12.0
     - ``clknet_4_17__f_mclk``
   * - ``eco_clknet_leaf_0_rclk``
     - func and shift
     - new leaf
     - +43.4
     - ``rclk_delay_net3622``
   * - ``clknet_leaf_0_rclk``
     - func and shift
     - +8.1
     - +7.9
     - ``rclk_delay_net3622``
   * - ``clknet_leaf_1_rclk``
     - func and shift
     - +17.2
     - +16.8
     - ``rclk_delay_net3622``
   * - ``clknet_leaf_2_rclk``
     - func and shift
     - +20.5
     - +21.8
     - ``rclk_delay_net3622``

``ring_in`` lost 0.2 ps: the new ``rclk`` leaf's input and wire on ``rclk_delay_net3622`` delay its three siblings, as
its sizing had estimated. The request into its synchronizer gained 32.6 ps, because the new logic that reads
``u_regs.req`` loads its output. On the ``mclk`` leaves beside the new ones the largest loss is 1.9 ps, on
``clknet_leaf_158_mclk`` (+15.8 to +13.9 ps), and the thinnest is +12.0 ps. The figures are from the 800 MHz sign-off
run of the release clone; the 900 MHz run's database gives the same figures on every line. Without the leaves of
their own, E1 had estimated about -3.5 ps on ``ring_in``.

Before and after
----------------

.. list-table:: Release 1.1 against release 1.2 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - ``r18-release-1.1``, 800 MHz
     - ``r19-release-1.2``, 800 MHz
     - ``r18-release-1.1``, 900 MHz
     - ``r19-release-1.2``, 900 MHz
   * - Setup WNS, functional, SS, TT and FF (ps)
     - +177.5, +304.6, +372.5
     - +173.3, +303.6, +370.2
     - +38.5, +165.6, +233.5
     - +34.3, +164.6, +231.2
   * - Setup WNS, scan shift, SS, TT and FF (ps)
     - +4,772.2, +4,839.7, +4,876.6
     - +4,771.9, +4,839.6, +4,876.6
     - the same as at 800 MHz
     - the same as at 800 MHz
   * - TNS, every mode and corner (ps)
     - 0
     - 0
     - 0
     - 0
   * - Hold, both modes, SS, TT and FF (ps)
     - +28.8, +14.3, +8.1
     - +27.6, +13.7, +7.9
     - +28.8, +14.3, +8.1
     - +27.6, +13.7, +7.9
   * - Synthesized cells
     - 48,163
     - 49,184
     - the same layout
     - the same layout
   * - Placed cells, cell area
     - 53,834, 7,976.4 um2
     - 54,366, 8,049.9 um2
     - the same layout
     - the same layout
   * - Utilization, routed
     - 54.7%
     - 55.1%
     - the same layout
     - the same layout
   * - Wire length
     - 356,583 um
     - 374,657 um
     - the same layout
     - the same layout
   * - Clock skew
     - 17.5 ps
     - 19.8 ps
     - the same layout
     - the same layout
   * - Power on the sustained workload
     - 47.29 mW
     - 47.34 mW
     - 53.15 mW
     - 53.16 mW
   * - IR drop, VDD and VSS
     - 1.64%, 1.38%
     - 1.64%, 1.40%
     - 1.85%, 1.56%
     - 1.85%, 1.57%
   * - DRC, judged markers and stock markers
     - 0, 49,119
     - 0, 49,752
     - the same layout
     - the same layout
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (1,041 lines, 401 branches)
     - the same
     - the same
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - the same
     - the same
   * - Throughput and latency
     - 4.0 cycles a line, latency 10
     - 4.0 cycles a line, latency 10
     - the same
     - the same

Setup lost 4.2 ps at SS in the worst path, ``hr_ready`` into the read egress, which now also drives the port buffer
of the line counter. The synthesized cells grew by 1,021, of which the patch's share is 583; the rest is the
resynthesis of unchanged units, which the layout does not use, since the ECO copies only the changed cones. The
wire length grew by 18,074 um (5.1%), on the 908 nets that the ECO routed or the router moved; how it divides
between them was not measured. Skew grew by 2.3 ps with the four new leaves. Power is within 0.1% of release 1.1's over the same sustained
workload. The control mutants caught fell from 20 to 19 of 20 because the draw now includes the restart wait's
counter, whose survivor changes nothing.

What failed or went unchecked
-----------------------------

- The rtl check stays open on the tool row at both grades: the same 360 matcher registers, paired with the wrong RTL
  element. ``make rtl-pairing-case`` was run again on this commit's working tree with the same result (354 of 1,334
  registers reported different as written, 1,364 of 1,364 proved with the names reversed), and ``make
  register-equivalence`` proved 9,950 of 9,950 register bits of the ECO's netlist.
- Two mutants survive, both shown to change nothing by proof outside the release run: the packer's (``make
  mutant-proof``, 4 passed, 0 failed) and bit 1 of ``u_regs.restart_count`` inverted (``make eco-mutant-proof``, 2
  passed, 0 failed), whose count reaches 39 at the same edge.
- The bench checks the specification's bounds, but applies ``rrst_n`` pulses of 3 ``rclk`` cycles and longer. A pulse
  of 1 or 2 cycles, which the integration notes don't allow, can leave two requests in flight, as it could in release
  1.1, where the loop carried only CTRL and the BIST status.
- The rrst_n recovery that the bench measured, 10.0 ``rclk`` cycles over 8 seeds, equals the specification's bound.
- The hold figures before the ECO come from the sign-off run of release 1.1's layout on this machine (the same DEF as
  run ``r18-release-1.1``), not from the release 1.1 clone.
- DRC ran on 40 of 200 windows; the macros' power and IR are estimates; the scan shift simulation has no delays, as
  in release 1.1.
