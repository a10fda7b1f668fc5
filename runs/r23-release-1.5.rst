r23-release-1.5: ingress without stage entries, new layout with the spares placed again, signed off at both grades
==================================================================================================================

Release 1.5 removes from both ingress units the two stage entries behind the head register, which have held no beat
since release 1.4's admission rule, with the logic that served only them. The ports, the line rate, the read latency
and the buffer depths do not change. The RTL change needs new cells in the base layers, so the release is a new layout
of the whole RTL with the spares placed into it again. This record gives the synthesis figures, the two flow faults
that the new placement showed and their fixes, the release run, the digests of release 1.5's final DEF and GDS, and
the figures against run ``r22-release-1.4``.

Synthesis and function
----------------------

The change keeps the input register and the head register of each ingress, and removes the entries behind the head,
the count of their space, the stage-room assertion and the head's wait for ``buffer_alloc_ok``. The assertion that a
first beat never waits at the head stays. ``make synth`` at the 900 MHz period, by unit:

.. list-table:: Ingress units after synthesis
   :header-rows: 1

   * - Unit
     - Cells, release 1.4
     - Flip-flops, release 1.4
     - Cells, release 1.5
     - Flip-flops, release 1.5
   * - ``u_wr_ingress``
     - 1,762
     - 598
     - 624
     - 300
   * - ``u_rd_ingress``
     - 1,805
     - 598
     - 624
     - 300
   * - lane, macros included
     - 49,345
     - 9,957
     - 47,051
     - 9,361

The new ingress was proved equal to release 1.4's on every output that the lane uses (``in_ready``, the slot
reservation, the write enable, ``idle``, and the written beat, tag, beats and flags while the write enable is high),
with the miter of ``make ingress-mutant-proof`` and its model of the tracker's reserved count, in 3 s by ``abc pdr``.
The old ingress was taken from commit ``f075c7c`` for this one proof, which is not a make target. The same proof failed
at step 37 on a copy of the new ingress that admits a line on ``alloc_ok`` alone. The bench's twelve runs printed the
same lines on the old and the new RTL at 800 MHz, apart from file paths and run times, and passed at both grades. The
testbench is unchanged, and as the function is, no run could fail before the change.

The mutation check caught 29 of 30 and 18 of 20 mutants (28 and 18 before). Survivor 2, the shift of
``u_rd_ingress.stage_data``, went with the stage; survivors 26, 109 and 111 remain. ``make mutant-proof``, ``make restart-mutant-proof`` and ``make
ingress-mutant-proof``, which now proves mutant 109 alone, passed 4 of 4, 2 of 2 and 2 of 2.

Layout trials
-------------

The first layout of the new RTL in the working tree stopped being useful at the clock tree::

   cts_post: u_uwb.u_ram_hi.u_macro has no register tree within 20.0 um, left on its clock port
   4_1_cts_tree: u_uwb.u_ram_lo.u_macro clocked -443.5 ps ahead at slow, -547.2 at fast
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 31.323 to -6.376.
   [INFO RSZ-0032] Inserted 7045 hold buffers.

The macro clock stage hangs each macro on a net of the ``mclk`` tree that carries the clock ungated and uninverted,
within 20 um of its clock pins. Its walk down the tree followed only ``BUF*`` and ``INV*`` cells. This tree has a
``CKINVDCx6p67`` at level 2 (``clkbuf_2_0_0_mclk``), so the half of the tree under it, which clocks the
registers round ``u_uwb`` and ``u_rrb``, was never listed. The walk now follows ``CKINV*`` cells too (commit ``f85c860``); ``u_uwb`` and
``u_rrb`` then hang on ``clknet_2_0_0_mclk``.

A whole sign-off run of that layout failed electrical at both grades, on the scan enable::

   fail slew/func/SS: 3 pins over; worst u_dcp_parse.window[2][27]$_DFFE_PP_/SE 0.3205 ns (at most 0.32)

The segment buffer ``scan_enable_2_2``, a ``BUFx4f``, drove 40 SE pins (30.6 to 40.9 fF) and 16.6 fF of wire, with
242 ps of slew at its own output. Every segment has 40 pins, so the segments now get a ``BUFx6f`` (commit
``8f4af0e``). Every other check of that run passed at both grades except record, which compares with release 1.4's
figures when ``--record`` is not given. The setup WNS at SS was +166.5 ps at 800 MHz and +27.5 ps at 900 MHz, and
hold at FF +8.0 ps.

With the stronger segment buffers the placement moved, and the flow's own figures at the final stage rose from +15.6
to +39.0 ps of setup at SS (1.111 ns) and from +5.8 to +8.3 ps of hold at FF. The macros are clocked 20 to 73 ps
ahead of the registers that drive them at SS (the aim is 40 ps; release 1.4 had 34 to 41 ps after its tree); the
flow's hold repair covers those that lead by less.

Release run
-----------

A fresh clone of commit ``9731f53`` ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` in 44 minutes.
It built the layout and the spares and ran the sign-off command on the spare layout's GDS at both grades::

   SIGNOFF PASS lce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are the same at both grades: ``cells_added`` 1,044, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 241. The rtl check's items at both grades::

   pass outputs: 314 of 314 outputs proved equal to the RTL
   pass registers: 9355 of 9355 registers' next states proved equal to the RTL
   pass clocks: 9354 of 9354 registers' clocks and edges proved equal to the RTL
   pass resets: 9354 of 9354 registers' resets and sets proved equal to the RTL
   pass macros: 1168 of 1168 macro inputs proved equal to the RTL

The spare stages placed 1,044 spares in 53 clusters, 18 of them with the SLVT cells (one more than release 1.4)::

   spare-check: 9354 registers; the farthest from a cluster is u_rd_ingress.port_data[0]$_DFF_P_, 21.30 um from c42 (bound 25 um)

All 11 project checks passed in the same run, among them::

   cell_mix: SLVT share 6.7% (3582 of 53324 logic cells), limit 25%
   cell_mix: utilization at RTL freeze 48.01%, target 48% within 0.5
   cell_mix: netlist laid out cells 47043, 6472.0 um2, utilization 46.72% on the same floorplan
   lef-pins: 650 pins equal release 1.3's, and a LEF with other pins is told apart

The run wrote its figures into ``runs/signoff.csv``. Release 1.5's final DEF and GDS, whose digests the start stage of
a later metal-only fix must match (the GDS digest is taken with its dates set to zero, as
``scripts/release_digest.py`` does)::

    c1b144db7a17b57dd3883d57f8676734bb48ae4936912376bb55f2c784ecf836  def  6_final.def
    44bf79375dcd084add863255671298a1abaf7192e8c6227da053edf8e3a7736f  gds  6_final.gds

A second clone of commit ``8f4af0e``, whose build inputs are the same, built a DEF with the same digest. ``make
picture`` in the release clone, after the run, drew the README's picture from this DEF. The test command (``.ci/run``
with an empty ``HOME``) then passed on the same clone, 14 steps in 16.5 minutes.

Before and after
----------------

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - ``r22-release-1.4``
     - ``r23-release-1.5``
   * - Synthesized cells, registers
     - 49,337, 9,951
     - 47,043, 9,355
   * - Placed cells
     - 55,843 (1,039 spares)
     - 53,324 (1,044 spares)
   * - Standard cell area, routed utilization
     - 8,219.8 um\ :sup:`2`, 56.0%
     - 7,780.2 um\ :sup:`2`, 53.6%
   * - SLVT share
     - 7.7% (4,296 cells)
     - 6.7% (3,582 cells)
   * - Setup WNS at SS, 800 and 900 MHz
     - +195.4 ps, +56.4 ps
     - +183.9 ps, +44.9 ps
   * - Hold WNS at FF, functional and shift
     - +9.5 ps, +9.5 ps
     - +8.2 ps, +7.0 ps
   * - Clock skew
     - 17.6 ps
     - 25.3 ps
   * - Leakage at TT
     - 0.0491 mW
     - 0.0427 mW
   * - Power on the workload, 800 and 900 MHz
     - 47.39 mW, 53.22 mW
     - 46.21 mW, 51.89 mW
   * - IR drop, VDD and VSS, 800 MHz
     - 1.78%, 1.32%
     - 1.74%, 1.32%
   * - IR drop, VDD and VSS, 900 MHz
     - 2.00%, 1.48%
     - 1.96%, 1.48%
   * - Wire length
     - 355,426 um
     - 337,542 um
   * - Scan chains
     - 1,243 to 1,244 flip-flops
     - 1,169 to 1,170 flip-flops
   * - DRC markers in stock rules (40 of 200 windows)
     - 49,231
     - 48,195
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The worst setup path at SS is ``hr_ready`` into ``u_rd_egress.out_data[62]`` at both grades, with 11.5 ps less slack
than release 1.4 at each grade. Hold at FF is thinner by 1.3 ps in the functional mode (``ring_in[6]``
into ``u_ring_node.in_word[6]``) and by 2.5 ps in shift (``u_regs.req`` into its synchronizer, a path between
the two clocks that shift times in phase); both are met. The shift figure was read from ``--only slack,clocks`` on a
second clone with the same DEF digest, since the test command cleared the release clone's reports. The clock skew rose with this placement's tree and the
macros' taps, and the clocks check passed it. What was not checked: no simulation at slower clocks, no
cell delays in the scan shift simulation, and the spares remain untimed.
