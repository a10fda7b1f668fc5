r21-release-1.3: spare cells placed into release 1.2.1's layout, signed off at both grades
==========================================================================================

Release 1.3 places spare cells into release 1.2.1's routed layout, so that a fix found later can be made in metal and
vias alone. This record gives the mix and its histogram, the stages and their figures, the trials of the sign-off
command on the spare layout, the release run, the digests of release 1.3's final DEF and GDS that a later fix's start
stage checks, and the figures against run ``r20-release-1.2.1``.

Mix
---

``make spare-histogram`` took the cell functions of release 1.2.1's final DEF, rebuilt here with the SHA-256 of run
``r20-release-1.2.1``. Of 54,366 logic cells, 25,328 lie outside the data path's five units; among them INV makes
25.8%, SDFH 20.7%, BUF 15.5%, AO32 12.9%, OA332 4.7%, OAI22 3.6% and AO21 3.4%, and NAND2 and NOR2 only 0.3% and 0.5%
(the plan's section "Spare cells for metal-only fixes (release 1.3)" gives the table). The plan's starting mix was
therefore changed in one place: one NAND2 and one NOR2 in place of two of each, with one AO32 and one AO21 in their
stead. The flip-flops are ``SDFHx1``, the type of 9,447 of the 9,950 registers. ``eco/spare_mix.txt`` holds the mix,
18 RVT cells in each cluster and 5 SLVT cells more in the clusters over the matcher, the parser and the rebuild.

Stages
------

The layout stages ran in the working tree first and then in the release clone, with the same output. The start check
passed on the rebuilt release 1.2.1 DEF::

   release_digest: .../build/flow/results/asap7/lce/eco/6_final.def has the digest that runs/r20-release-1.2.1.rst gives, 3f219b423e7880293547b65a8853114ef334db834c1e189039d0f44d9edb07bc

Insertion (``flow/spare_insert.tcl``)::

   spare_insert: 9950 registers of the function
   spare_insert: grid of 10 by 5 at 19.55 by 19.33 um, 42 points open, 8 in macros or halos
   spare_insert: 53 clusters, 3 of them added for coverage
   spare_insert: 1034 spare cells, 106 tie nets, 0 start cells moved; the farthest register, u_tracker.g_buffer\[2\].g_beats.beats_store\[7\]\[0\]$_DFFE_PP_, is 21.62 um from a cluster

No grid point was left out for lack of a register. The three clusters added for coverage lie by the write ingress's
input stage at the west edge (6.9, 81.6 um), by the tracker's tag store between the ``u_rrb`` and ``u_crb`` pairs
(98.0, 82.1 um) and by the write egress's output stage at the east edge (191.8, 82.5 um). 16 clusters hold the SLVT
cells, all of them grid points of the three southern rows, where the matcher, the parser and the rebuild lie.

Routing (``flow/spare_route.tcl``) took the 106 tie nets in 14 seconds: the detailed router's passes went from 212
violations to 0. It reported, as release 1.2.1's own routing did, one violation among cells or supplies that it does
not count (a short on M5). The fill step placed 65,920 filler cells, and the flow's final stage wrote the GDS.

``make spare-check`` on the final DEF::

   spare-check: 1034 spare cells in 53 clusters, 16 of them with the SLVT cells
   spare-check: by threshold voltage: RVT 954, SLVT 80
   spare-check: by function: AND2 53, AO21 53, AO22 53, AO32 53, AOI22 69, BUF 106, INV 138, NAND2 85, NOR2 53, OAI22 53, OR2 53, SDFH 106, TIEHI 53, TIELO 53, XOR2 53
   spare-check: 9950 registers; the farthest from a cluster is u_tracker.g_buffer[2].g_beats.beats_store[7][0]$_DFFE_PP_, 21.62 um from c41 (bound 25 um)
   spare-check: 1034 unused spares checked: inputs tied in their cluster, outputs unconnected
   spare-check: all checks passed
   rerouted: 106 nets of spares; 134 other nets differ from .../build/flow/results/asap7/lce/eco/6_final.def; 0 supply nets differ

Of the 134 other nets, 4 are clock leaves (three of ``mclk`` and one behind the matcher's clock gate), 6 are branches of
the scan enable tree, 1 is a port's net (``mr_data[65]``, inside the core; the pins are unchanged), and 123 are signal
nets. Its failing cases::

   float-input: disconnected spare_c00_aoi220 input A1 from spare_c00_tie_hi, in build/spare/check-fails/floating.def
   spare-check: FAIL spare_c00_aoi220 input A1 is not connected
   uncover: register u_tracker.g_buffer[2].tag_store[2][7]$_DFFE_PP_ loses clusters c14, c15, c23, c24, c25, c26, within 30 um of it, in build/spare/check-fails/uncovered.def
   spare-check: FAIL register u_tracker.g_buffer[2].tag_store[2][7]$_DFFE_PP_ is 33.12 um from the nearest cluster c41, over 25 um
   scan_chains: FAIL 1 flops are on no chain, such as spare_c00_sdfh0

The last is the chain trace with ``spare_c00_sdfh0`` listed as used: it then counts as a register of the function,
and is on no chain. ``make spare-start-fails`` saw the start check reject a copy of the start DEF with one cell moved
by a site. The chain checks on the spare layout leave the 106 unused spare flip-flops out: the floorplan check found
8 chains of 1,243 to 1,244 flip-flops, ``make scan-shift`` shifted through all eight, and ``make scan-shift-fails``
still saw the trace and the simulation reject chain 3 opened.

Trials of the sign-off command
------------------------------

Before the full run, ``signoff run signoff/lce.toml --only`` ran in the working tree on the spare layout with the rtl,
equiv, timing and power checks, and structure with frozen, each with its own ``--out``. All passed, and none needed an
entry for the tied spares, as the command's notes say: rtl (6 of 6 items), equiv (6 of 6), structure (7 of 7),
frozen (8 of 8, with the notes ``clock_tree: frozen.except allows 106 changes`` and ``logic: frozen.except allows 106
changes``, the spare flip-flops), power (4 of 4), and the eight timing checks; ``electrical`` notes that neither
Liberty nor the SDC limits fanout. The timed endpoints stayed at 41,732: the spare flip-flops, whose clock pins are
tied, are not counted. A whole ``make signoff`` in the working tree then passed at both grades with all 14 project
checks, before the release commit's last change, which gave the start DEF a rule for a clean build.

Release run
-----------

A fresh clone of commit ``0fef95c`` ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` in 102
minutes. It rebuilt release 1.1's layout, whose DEF and GDS matched the digests of run ``r19-release-1.2``, applied the
ECO, whose final DEF matched run ``r20-release-1.2.1``'s, placed the spares, and ran the sign-off command on the spare
layout's GDS at both grades::

   SIGNOFF PASS lce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are the same at both grades: ``cells_added`` 1,034 (the spare count), ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 240 (the 106 tie nets and the 134 others). The rtl check's
items at both grades::

   pass outputs: 314 of 314 outputs proved equal to the RTL
   pass registers: 9951 of 9951 registers' next states proved equal to the RTL
   pass clocks: 9950 of 9950 registers' clocks and edges proved equal to the RTL
   pass resets: 9950 of 9950 registers' resets and sets proved equal to the RTL
   pass macros: 1168 of 1168 macro inputs proved equal to the RTL

The record check is not applicable because the run wrote the figures into ``runs/signoff.csv``; of each configuration's
19, the cell area, power, setup slack and wire length changed. All 14 project checks passed in the same run. The test
command (``.ci/run`` with an empty ``HOME``) then passed on the same clone, 14 steps in 23.5 minutes.

Release 1.3's final DEF and GDS, whose digests the start stage of a later metal-only fix must match (the GDS digest is
taken with its dates set to zero, as ``scripts/release_digest.py`` does)::

    e60948cffa61a4f922ddbdd6a2ce07c1eb8f20d01dd5ba5611298014d8cb3f5a  def  6_final.def
    199fb744e7372fdda9c2f9713f7317e729fe637a118ba97e9d4c6ee6ae289314  gds  6_final.gds

The working tree's stages had built the same DEF and GDS, with the same digests.

``make picture`` in the release clone, after the run, drew the README's picture from this DEF, with a box round each
spare cluster.

Before and after
----------------

.. list-table:: Release 1.2.1 against release 1.3
   :header-rows: 1

   * - Figure
     - ``r20-release-1.2.1``
     - ``r21-release-1.3``
   * - Placed cells
     - 54,366
     - 55,400 (1,034 spares)
   * - Standard cell area, routed utilization
     - 8,049.9 um\ :sup:`2`, 55.1%
     - 8,176.7 um\ :sup:`2`, 55.7%
   * - SLVT share
     - 5.9% (3,200 cells)
     - 5.9% (3,280 cells)
   * - Leakage at TT, 800 and 900 MHz runs
     - 0.0391 mW
     - 0.0405 mW
   * - Power on the workload, 800 MHz
     - 47.34 mW
     - 47.35 mW
   * - Power on the workload, 900 MHz
     - 53.16 mW
     - 53.17 mW
   * - IR drop, 800 MHz, VDD and VSS
     - 1.64%, 1.40%
     - 1.64%, 1.40%
   * - IR drop, 900 MHz, VDD and VSS
     - 1.85%, 1.57%
     - 1.85%, 1.57%
   * - Setup WNS at SS, 800 MHz and 900 MHz
     - +173.3 ps, +34.3 ps
     - +172.1 ps, +33.1 ps
   * - Setup WNS at TT, 800 MHz and 900 MHz
     - +303.6 ps, +164.6 ps
     - +302.5 ps, +163.5 ps
   * - Hold at FF, SS and TT, both grades and modes
     - +7.9, +27.6, +13.7 ps
     - +7.9, +27.6, +13.7 ps
   * - Clock skew
     - 19.8 ps
     - 19.7 ps
   * - Wire length, vias
     - 374,657 um, 630,785
     - 375,525 um, 635,269
   * - DRC markers in rules not judged
     - 49,752
     - 49,966
   * - Project checks in ``make signoff``
     - 11
     - 14 (the spare start's failing case, the spare check, and the scan shift's failing case added)

What failed or went unchecked
-----------------------------

- The first release run stopped at once: a clean build had no rule for release 1.2.1's final DEF, which the working
  tree already held. Commit ``0fef95c`` gave it one, and the release run above is the second, from a new clone.
- The spares are unused, so no check has timed them. The list of what a later metal-only fix must show is untried
  until a fix is made.
- Routing the tie nets moved 134 other nets' wires, 4 of them clock leaves and 6 scan enable branches. The worst setup slack at SS fell by 1.2 ps
  at both grades; the path that lost it was not traced.
- The SLVT spares sit in the 16 clusters that the matcher, the parser and the rebuild dominate, so a register of
  those units elsewhere has RVT spares alone within 25 um.
- 214 more DRC markers in rules that stock blocks break too, which the command does not judge; the windows were not
  compared.
- Mutant proofs (``make mutant-proof``, ``make eco-mutant-proof``) were not run again; the RTL is release 1.2.1's.
- Carried over from release 1.2.1: the rtl check's 9,951 against 9,950 count (likely ``scan_lockup_7``, not shown), its
  comparison with ``scan_en`` at 0 and without ``scan_out``; an ``rrst_n`` pulse of 1 or 2 ``rclk`` cycles can leave
  two requests in flight; the bench's ``rrst_n`` recovery (10.0 ``rclk`` cycles) equals the bound; FF hold is +7.9 ps,
  met but thin; DRC ran on 40 of 200 windows; the macros' power and IR are estimates; the scan shift simulation has no
  delays; the two SPEF views are equal; the shift Liberty models use the kit's clock gate arcs; pin access to the
  abstract from a top level was not tried; the 76 unknown values of the slang reading are no longer measured.
