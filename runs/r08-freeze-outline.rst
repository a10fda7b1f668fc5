r08-freeze-outline: outline at RTL freeze and bump landings on straps
======================================================================

This run took the design of commit ``b8b9f30`` to GDS and through the whole sign-off. The outline was sized at RTL
freeze, the M9 straps were moved onto the bump columns, and each bump landed on the seven straps under its pad instead
of a 16 um square. The RTL and synthesis are those of run ``r07-signoff-first``.

Outline
-------

The synthesized netlist has 48,441 standard cells of 6,715.4 um\ :sup:`2`. With the eight macros (2,247.2
um\ :sup:`2`) and the 3,733 taps of the floorplan (108.9 um\ :sup:`2`), a die of 197.64 um by 98.82 um, with the core
four rows inside it, gives 48.0% utilization (``make freeze-utilization``)::

   cell_mix: utilization at RTL freeze 48.01%, target 48% within 0.5

The trial outline of 200 um by 100 um gave 46.8% by the same count. The routed design's utilization is 54.5%, since
scan flip-flops, the clock tree and repair follow synthesis.

Landing
-------

The deck limits M9 to 2 um of width (M9.W.5), which the 16 um landing squares of run ``r07-signoff-first`` broke at
every bump. The M9 straps are now 1.5 um wide on a 2.5 um pitch, centred on multiples of 2.5 um, so that a strap passes
through each bump site. Under each pad the straps of the other net are cut 1.2 um clear and redrawn on the bump's net,
and the redrawn segments take the bump net's M8 straps through the grid's own vias::

   bumps: VDD at (25.0, 25.0) lands on 7 M9 straps from y 16.28 to 33.00
   bumps: 8 bumps landed, 24 strap segments redrawn on the bump's net

Sign-off
--------

``signoff run signoff/lce.toml`` took 18 minutes. The verdict was SIGNOFF FAIL on three checks::

   FAIL  crossings    7 of 8 items passed
           fail other/u_ring_node.*: u_regs.*: matches no crossing that an earlier entry has not taken
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.2589 % (at most 2.4), 22.8 mV at macro_clock3444 (21.384, 86.13)
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M9.W.5: nothing fails under the pending row lce:drc:rule/M9.W.5: remove the row

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``r07-signoff-first``
     - This run
   * - Die
     - 200 x 100 um
     - 197.64 x 98.82 um
   * - Utilization, routed
     - 53.3%
     - 54.5%
   * - M9.W.5 markers
     - 8
     - 0
   * - Setup at SS, functional
     - +78.8 ps
     - +75.1 ps
   * - Hold at FF
     - +9.0 ps
     - +5.7 ps (``ring_in[3]``)
   * - Power
     - 47.1 mW
     - 47.0 mW
   * - IR drop, VDD and VSS
     - 1.42% (one figure)
     - 3.26% and 1.91%

Causes and what followed
------------------------

The drop rose because the feed point of each bump sat on the middle strap of its landing, and the other six straps
under the pad were fed only through M8. A bump's pad reaches every strap under it, so each bump is now modelled as a
feed point on each of its seven straps, at the height of its site (``make power-sources``). The worst VDD point lies
in the north-west corner, about 55 um from the nearest VDD bump, which the bump pattern fixes.

The chain 7 crossing entry named ``u_regs``, but in this layout stitching by location ended chain 7 on
``u_ring_node.ring_out[13]``. The stitch now always puts the ring node's registers last, and the entry names the ring
node alone.

The M9.W.5 row was removed from ``signoff/pending``.

Not checked here: the run read a layout that a second flow run rebuilt from the same scripts while the first sign-off
attempt was under way, so that attempt was stopped and this one started on the finished layout.
