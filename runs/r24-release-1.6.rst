r24-release-1.6: admission on the slot count alone, new layout with the spares placed again, signed off at both grades
======================================================================================================================

Release 1.6 removes the free-slot flag of the uncompressed-write and compressed-read buffers from the admission of
both ingress units, and the two tracker registers that held it. The ports, the line rate, the read latency and the
buffer depths do not change. The RTL change needs new base layers, so the release is a new layout of the whole RTL with
the spares placed into it again. This record gives the synthesis figures, the trial run, the release run, the digests
of release 1.6's final DEF and GDS, and the figures against run ``r23-release-1.5``.

Change and synthesis
--------------------

Each ingress admitted a new line only when ``buffer_alloc_ok`` and its slot count both allowed it. The tracker registers
``alloc_ok`` as ``reserved_next < 32`` at the same edge at which it registers the reserved count that the ingress reads
as ``buffer_reserved``. After the first edge out of reset ``buffer_alloc_ok`` therefore equals ``buffer_reserved <
32``, which the slot count implies, and ``cfg_valid`` stays low until the first copy of the registers, at least 40
``mclk`` cycles after ``mrst_n``. The term never changed ``in_ready``; mutant 109 of release 1.5's mutation check,
which held it at 1, survived for that reason.

Commit ``c122a70`` removes the ``buffer_alloc_ok`` port of ``lce_ingress`` and its term in ``line_allowed``, and keeps
``alloc_ok`` in the tracker only for the packed-write and rebuilt-read buffers, whose matcher and parser wait for it
(``pwb_alloc_ok`` and ``rrb_alloc_ok``, two named registers). The assertion that a first beat never waits for its slot
is now stated on ``buffer_reserved``: it must be below 32 when the head register writes a first beat. ``make synth``
at the 900 MHz period, by unit, on the RTL before (commit ``8dd4002``) and after:

.. list-table:: Units after synthesis
   :header-rows: 1

   * - Unit
     - Cells, release 1.5
     - Flip-flops, release 1.5
     - Cells, release 1.6
     - Flip-flops, release 1.6
   * - ``u_wr_ingress``
     - 624
     - 300
     - 626
     - 300
   * - ``u_rd_ingress``
     - 624
     - 300
     - 624
     - 300
   * - ``u_tracker``
     - 9,495
     - 2,567
     - 9,632
     - 2,565
   * - lane, macros included
     - 47,051
     - 9,361
     - 46,869
     - 9,359

Without buffers and inverters the tracker has 7,003 cells before and 7,002 after, and each ingress 321 before and
after: the removed term was one input of an AND gate in each ingress, and the compare is the inverted top bit of
``reserved_next``. The other differences are buffering, which synthesis chooses anew across the lane on each run; the
lane's total falls by 182 cells.

The bench is unchanged and passes at both grades (``make bench``, ``make bench-900``). No port shows the removed cells,
so no bench run could fail before the change. The mutation check caught 29 of 30 and 19 of 20 mutants (29 and 18 in
release 1.5). The survivors are 26, the packer's first-beat flag, and 110, bit 1 of ``u_regs.restart_count`` (111 in
release 1.5, renumbered by the change). ``make mutant-proof`` and ``make restart-mutant-proof`` passed 4 of 4 and 2 of
2. The ingress mutant proof, which existed for mutant 109 alone, is removed with its miter.

Trial run
---------

``make signoff`` without ``--record`` in the working tree, on the same build inputs, failed only the record check at
each grade, on the setup slack (800 MHz, then 900 MHz)::

   fail setup_slack_ns: 0.15697, recorded as 0.18389 (within 0.025)
   fail setup_slack_ns: 0.017967, recorded as 0.044889 (within 0.0222)

Every other check and all 11 project checks passed. The worst setup path at SS moved from ``hr_ready`` into
``u_rd_egress.out_data[62]`` to a path inside the write direction, from the matcher's code type into the sizer's count
of packed beats. In the flow's final report at 1.111 ns it has 9.7 ps of slack, and its capture clock arrives 42.7 ps
before its launch clock (242.3 ps and 285.0 ps of network delay). The launch register is on the matcher's gated clock
and the capture register on the sizer's ungated one, and the tree that this placement gave brings the latter in that
much earlier. The path has 18 cells, three of them full adders and three SLVT, and the flow's setup repair stops at its
margin of 10 ps. The path meets both grades, so the layout was kept. The record check asks for a run with ``--record``
after a change that moves the figures, and the release run below is that run.

Release run
-----------

A fresh clone of commit ``2ff5c7a`` ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` in 44
minutes. It built the layout and the spares and ran the sign-off command on the spare layout's GDS at both grades::

   SIGNOFF PASS lce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are the same at both grades: ``cells_added`` 1,049, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 227. The rtl check's items at both grades::

   pass outputs: 314 of 314 outputs proved equal to the RTL
   pass registers: 9353 of 9353 registers' next states proved equal to the RTL
   pass clocks: 9352 of 9352 registers' clocks and edges proved equal to the RTL
   pass resets: 9352 of 9352 registers' resets and sets proved equal to the RTL
   pass macros: 1168 of 1168 macro inputs proved equal to the RTL

The spare stages placed 1,049 spares in 53 clusters, 19 of them with the SLVT cells (one more than release 1.5)::

   spare-check: 9352 registers; the farthest from a cluster is u_rd_ingress.port_data[5]$_DFF_P_, 21.44 um from c41 (bound 25 um)

All 11 project checks passed in the same run, among them::

   cell_mix: SLVT share 6.2% (3308 of 53182 logic cells), limit 25%
   cell_mix: utilization at RTL freeze 48.01%, target 48% within 0.5
   cell_mix: netlist laid out cells 46861, 6450.2 um2, utilization 46.61% on the same floorplan
   lef-pins: 650 pins equal release 1.3's, and a LEF with other pins is told apart

The macros are clocked 28.3 to 56.7 ps ahead of the registers that drive them at SS in the flow's final report
(``u_pwb`` least, ``u_rrb`` most; release 1.5 had 20.0 to 72.5 ps in its final report). The clock tree stage
inserted 1,377 hold buffers and global routing 659 (1,273 and 789 in release 1.5).

The run wrote its figures into ``runs/signoff.csv``. Release 1.6's final DEF and GDS, whose digests the start stage of
a later metal-only fix must match (the GDS digest is taken with its dates set to zero, as
``scripts/release_digest.py`` does)::

    c39a2ba8045da68d2f439a6f12c873a2c04e83b59609b048de4d1aa0069d3062  def  6_final.def
    5bec2a1c4e18a9c301afcf17e1313972c80aa9742ea6a294711699d7af98dc11  gds  6_final.gds

The trial built a DEF and GDS with the same digests, and every figure of its reports but the bench's run times
equals the release run's. ``make picture`` in the release clone, after the run, drew the README's picture from this
DEF.

Before and after
----------------

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - ``r23-release-1.5``
     - ``r24-release-1.6``
   * - Synthesized cells, registers
     - 47,043, 9,355
     - 46,861, 9,353
   * - Placed cells
     - 53,324 (1,044 spares)
     - 53,182 (1,049 spares)
   * - Standard cell area, routed utilization
     - 7,780.2 um\ :sup:`2`, 53.6%
     - 7,772.2 um\ :sup:`2`, 53.6%
   * - SLVT share
     - 6.7% (3,582 cells)
     - 6.2% (3,308 cells)
   * - Setup WNS at SS, 800 and 900 MHz
     - +183.9 ps, +44.9 ps
     - +157.0 ps, +18.0 ps
   * - Hold WNS at FF, functional and shift
     - +8.2 ps, +7.0 ps
     - +9.8 ps, +9.8 ps
   * - Clock skew
     - 25.3 ps
     - 21.7 ps
   * - Leakage at TT
     - 0.0427 mW
     - 0.0410 mW
   * - Power on the workload, 800 and 900 MHz
     - 46.21 mW, 51.89 mW
     - 46.27 mW, 51.96 mW
   * - IR drop, VDD and VSS, 800 MHz
     - 1.74%, 1.32%
     - 1.67%, 1.30%
   * - IR drop, VDD and VSS, 900 MHz
     - 1.96%, 1.48%
     - 1.87%, 1.46%
   * - Wire length
     - 337,542 um
     - 344,155 um
   * - Scan chains
     - 1,169 to 1,170 flip-flops
     - 1,169 flip-flops each
   * - DRC markers in stock rules (40 of 200 windows)
     - 48,195
     - 48,788
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20

Hold at FF is now +9.8 ps in both modes, on a scan link inside the matcher
(``u_cmp_match.decide_stored_upper2[3][4]`` into the scan input of ``decide_stored_upper3[0][4]``). The thinnest
crossing in shift is ``u_regs.ack`` into its synchronizer at +11.4 ps, and ``ring_in[6]`` into the ring node has
+11.3 ps. Setup lost 26.9 ps at each grade on the path described under "Trial run". What was not checked: no
simulation at slower clocks, no cell delays in the scan shift simulation, and the spares remain untimed.
