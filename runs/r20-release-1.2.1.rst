r20-release-1.2.1: the rtl check proved on the matcher's arrays, with release 1.2's layout unchanged
====================================================================================================

Release 1.2.1 declares the rows of the matcher's two-dimensional arrays descending, so that the sign-off command's
rtl check proves every register of the ECO's netlist. This record gives the change, the attempt on the matcher alone,
the ECO stages with the same patch and the same final DEF as release 1.2, the release run, and the figures that moved
against run ``r19-release-1.2``.

The change
----------

Both grades of release 1.2 (commit ``bb33845``, run ``r19-release-1.2``) were open on one item, the rtl check's
registers: it reported 360 of the matcher's registers as different, and ``signoff/pending`` listed the item as a fault
of the command. Run ``r14-release-1.0.1`` had found the likely mechanism: the slang front end stores element ``k`` of
an ascending unpacked row (``[4]``, which is ``[0:3]``) at bit ``3-k`` of the row's word, and a pairing that takes the
last index as a bit number reverses each row. With rows declared descending (``[3:0]``), element ``k`` is bit ``k``.

The matcher's 27 two-dimensional arrays are now declared with descending rows: ``[4][STORED-1:0]`` in place of
``[4][STORED]`` for the ``stored_same_*``, ``decide_stored_*``, ``mask_stored_*`` and ``select_stored_*`` arrays,
``[4][3:0]`` in place of ``[4][4]`` for the ``group_same_*``, ``decide_group_*``, ``mask_group_*`` and
``select_group_*`` arrays and for ``stored_hit``, ``[STORED][3:0]`` for ``live`` and ``[4][CANDIDATES-1:0]`` for
``candidate_number``. Of these, the twelve ``decide_*`` and ``select_*`` arrays are registers.

The declared direction changes the meaning only where the RTL does not name one element by its index. The matcher's
text was read for each such use:

- Whole-row assignments: twelve, ``decide_*[i] <= stored_same_*[i]`` and ``group_same_*[i]``, and ``select_*[i] <=
  mask_*[i]``. An unpacked assignment pairs elements from the left, so both sides must run the same way; every array
  changed at once, so each copy still takes element ``k`` to element ``k``.
- Assignment patterns, array comparisons, ``foreach`` and ``$left``, ``$right``, ``$low``, ``$high``, ``$size`` or
  ``$bits`` on these arrays: none in the matcher.
- Every other access names one element, ``[i][j]`` or ``[i][q]``, by its index, and finds the same element either way.

The function, the register names and the bench are unchanged. Under the ECO rule the frozen RTL stays as it is, so the
change is a second patch in ``eco/`` (``descending_rows.patch``), applied after the line counters' patch. The plan's
list of RTL changes after freeze gains its row.

The matcher alone
-----------------

The matcher case of release 1.2 (``make rtl-pairing-case`` at commit ``13e4b60``) was run on the matcher with its
rows declared descending and its netlist as written, in a folder of its own::

   make rtl-pairing-case RTL_PAIRING_DIR=build/rtl-pairing-desc RTL_PAIRING_VARIANTS=named \
       RTL_PAIRING_SOURCES="rtl/lce_pkg.sv rtl/lce_clock_gate.sv build/desc-src/lce_cmp_match.sv"
   rtl-pairing-case: rtl check with named registers
           pass registers: 1364 of 1364 registers' next states proved equal to the RTL

The same case on the matcher as written had reported 354 of 1,334 registers as different (runs ``r14-release-1.0.1``
and ``r19-release-1.2``). The first coding served, so no second or third was tried.

On the whole ECO netlist, in the working tree before the release commit, the rtl check alone
(``signoff run signoff/lce.toml --only rtl``, and the same with ``signoff/lce_900.toml``) then passed at both grades::

   pass registers: 9951 of 9951 registers' next states proved equal to the RTL
   pass clocks: 9950 of 9950 registers' clocks and edges proved equal to the RTL
   pass resets: 9950 of 9950 registers' resets and sets proved equal to the RTL
   pass macros: 1168 of 1168 macro inputs proved equal to the RTL

ECO stages
----------

The RTL with both patches synthesizes to the same netlist as release 1.2's RTL, byte for byte: release 1.2's patched
sources, built here by the same synthesis script in a folder of their own, gave the same ``lce.v``. The ECO's patch is
therefore release 1.2's::

   eco-patch: 109 new, 28 changed, 0 removed registers, 474 cells in the patch

Its ``patch.json`` is the same file, byte for byte, as the one taken from release 1.2's netlist here. The layout
stages then ran as before, and the ECO's final DEF is release 1.2's. A clean clone of main ``13e4b60`` had rebuilt
release 1.2's final DEF with the SHA-256 below, whose first eight digits are those of run ``r19-release-1.2``::

   3f219b423e7880293547b65a8853114ef334db834c1e189039d0f44d9edb07bc  release 1.2's 6_final.def (13e4b60)

The release clone's ECO rebuilt it, and its final DEF has the same SHA-256::

   3f219b423e7880293547b65a8853114ef334db834c1e189039d0f44d9edb07bc  build/flow/results/asap7/lce/eco/6_final.def (bcbbc5b)

So the layout of release 1.2.1 is release 1.2's, and the picture stays. Placement moved no start cell (``eco_place:
593 new cells placed, 0 start cells moved``), and the frozen figures are release 1.2's at both grades:
``cells_added`` 600, ``cells_removed`` 68, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 908.

Stand-ins removed
-----------------

The register comparison with the RTL (``make register-equivalence`` and ``make register-equivalence-fails``) and the
matcher case (``make rtl-pairing-case``) stood in for the rtl check while the command could not serve. With both grades
proved by the check itself they leave ``make signoff``, which now runs 11 project checks in place of 13, and the
README. The comparison's script keeps only its netlist-to-netlist mode, from which the ECO's patch is taken and which
``make eco-patch-check`` runs; its patch from the two netlists was the same file, byte for byte, before and after the
RTL mode was removed. The matcher's stand-alone synthesis, its design description, the row-reversing script and the
netlist database script go with the case. The earlier run records stay as they were.

Release run
-----------

A fresh clone of commit ``bcbbc5b`` ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` in 111 minutes.
A first run of the same commit, on the machine that this project used before, had given the same verdicts and the
same digests in 96 minutes; that machine was replaced before the test command had finished on its clone, and its
reports went with it, so the release run was made again on the present machine, and every figure here is the second
run's. It rebuilt release 1.1's layout, whose DEF and GDS matched the digests of run ``r19-release-1.2``::

   release_digest: .../build/flow/results/asap7/lce/base/6_final.def matches the record's 6_final.def
   release_digest: .../build/flow/results/asap7/lce/base/6_final.gds matches the record's 6_final.gds

It then applied the ECO and ran the sign-off command on the ECO's GDS at both grades::

   SIGNOFF PASS lce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable because the run wrote the figures; the 19 figures of each configuration that it
wrote into ``runs/signoff.csv`` are release 1.2's, and the file is unchanged, byte for byte. The rtl check's items were
the same at both grades::

   pass outputs: 314 of 314 outputs proved equal to the RTL
   pass registers: 9951 of 9951 registers' next states proved equal to the RTL
   pass clocks: 9950 of 9950 registers' clocks and edges proved equal to the RTL
   pass resets: 9950 of 9950 registers' resets and sets proved equal to the RTL
   pass macros: 1168 of 1168 macro inputs proved equal to the RTL

All 11 project checks passed in the same run: the start check failing on a changed DEF, the patch proved against the
new netlist (9,957 of 9,957 register bits) and failing on a swapped pin, the snapshot assertion failing without the
restart wait, the four-state reset check, the scan shift through all eight chains, the floorplan and chain check on
the ECO layout, the SLVT share (5.9%), the utilization at freeze (48.15%), all 26 views with their checks, the LEF
pins against release 1.1's (650 of 650 equal), and the IR reports and bump currents of both grades (VDD 1.64% and
1.85%, 67.6 and 75.9 mA on each net). The test command (``.ci/run`` with an empty ``HOME``) then passed on the same
clone, 14 steps in 23.8 minutes.

Mutant draw
-----------

The mutants check draws from the RTL as the front end reads it, and the matcher's new text changed one mutant of the
draw over all modules. Against a draw on release 1.2's sources (commit ``13e4b60``, ``signoff run signoff/lce.toml
--only mutants`` in a clone of its own on the present machine, the same command version), mutant ``bit 9 of
'decide_stored_full[i]' stuck at 0`` in ``stored_hit`` left the draw and ``u_wr_ingress.buffer_alloc stuck at 0``
joined it; both are caught. The other 53 rows of the two lists (31 of the draw over all modules and 22 of the control
draw, the equivalent mutants among them) are the same, with line numbers of the matcher two higher after the new
comment. The figures are unchanged, 29 of 30 and 19 of 20 at both grades, and the survivors are the same two, shown
harmless by ``make mutant-proof`` and ``make eco-mutant-proof`` (not run again, since neither unit changed). The
packer's survivor is now number 26 of the draw, where it was 27.

Before and after
----------------

Every figure of ``runs/signoff.csv`` and every layout, timing, power, IR, coverage and bench figure of the reports is
the same as in run ``r19-release-1.2``. These moved:

.. list-table:: Release 1.2 against release 1.2.1, both grades alike
   :header-rows: 1

   * - Figure
     - ``r19-release-1.2``
     - ``r20-release-1.2.1``
   * - Verdict at 800 and at 900 MHz
     - SIGNOFF OPEN, 28 passed, open: rtl
     - SIGNOFF PASS, 29 passed, none open
   * - rtl check, registers
     - 360 of the matcher's registers reported different (tool row)
     - 9,951 of 9,951 proved
   * - Rows in ``signoff/pending``
     - 2 (``lce:rtl:registers``, ``lce_900:rtl:registers``)
     - none; the file is removed
   * - Project checks in ``make signoff``
     - 13, the register comparison and its failing case among them
     - 11
   * - Mutant draw over all modules
     - 30, with ``decide_stored_full[i]`` bit 9 stuck at 0
     - 30, with ``u_wr_ingress.buffer_alloc`` stuck at 0 in its place; still 29 of 30 caught
   * - ``make signoff`` on a fresh clone, and the test command on the same clone
     - 106 minutes, 19.4 minutes
     - 111 minutes, 23.8 minutes

What failed or went unchecked
-----------------------------

- The rtl check counts 9,951 registers for next states and 9,950 for clocks and resets. Its list of compare points
  names one state element found only in the final netlist, ``scan_lockup_7``, the lockup latch of chain 7, which is
  likely the one more; the check's code was not read to show it.
- The rtl check compares with ``scan_en`` at 0 and leaves the eight ``scan_out`` outputs out, as its notes say at
  both grades; the chains are checked by the scan shift simulation of the final netlist.
- The mutant draw of release 1.2 was compared with a draw made on the present machine from its sources, not with
  the list of the release 1.2 clone, which was not kept.
- The register comparison with the RTL no longer runs, so its figure of 76 unknown values in the slang front end's
  reading of release 1.1's tracker and parser is no longer measured.
- Carried over from release 1.2: an ``rrst_n`` pulse of 1 or 2 ``rclk`` cycles, shorter than the integration notes
  allow, can leave two requests in flight; the bench's ``rrst_n`` recovery (10.0 ``rclk`` cycles) equals the
  specification's bound; FF hold is +7.9 ps, met but thin; DRC ran on 40 of 200 windows; the macros' power and IR are
  estimates; the scan shift simulation has no delays; the two SPEF views are equal; the shift Liberty models use the
  kit's clock gate arcs; pin access to the abstract from a top level was not tried.
