r14-release-1.0.1: defined array indexes, the rtl check's register pairing, and plain constraint views
======================================================================================================

Release 1.0.1 changes the RTL of the matcher and the packer after freeze, drops the matcher's ``[[retimed]]`` entry,
writes constraint and parasitic views that load without the sign-off command, and corrects the run table. This record
gives the cause that was found for the rtl check's 360 differing registers, and the release run.

RTL change
----------

Synthesis of release 1.0 warned twice. ``SV-254``: the matcher wrote ``stored_word``, ``stored_pushed`` and
``stored_number`` at ``4 * compare_group + i``, an index wider than the 12-entry arrays. ``SV-276``: the packer read
``emit_data``, ``emit_first`` and ``emit_last`` at a two-bit index into 3-entry arrays, so the fourth value was left
to each reader of the RTL. The writes were guarded and the reads unreachable in the bench, but the RTL left their
result open. The matcher now writes each group's four entries at constant indexes, one group at a time, and the
packer's arrays have a fourth entry that reads zero. Synthesis gives no warning on the new RTL. The lane plan lists the
change with its reason.

The change did not move the rtl check: on the new RTL it still reported the same 360 registers. So the cause lay
elsewhere.

The rtl check's register pairing
--------------------------------

Without the ``[[retimed]]`` entry the rtl check fails with::

   fail registers: 360 of 9848 registers' next states differ from the RTL: u_cmp_match.decide_group_full[2][1],
   u_cmp_match.decide_group_full[2][2], u_cmp_match.decide_group_full[3][1], u_cmp_match.decide_group_full[3][2],
   u_cmp_match.decide_group_upper2[2][1] and 355 more

All 360 lie in the matcher. The case was worked through by hand on ``logic decide_group_full [4][4]``, whose
element ``[i][q]`` is ``(q < i) & (word i == word q)``, so it can be non-zero only for q < i.

- In the netlist, register ``decide_group_full[2][2]`` has a D input that depends on nothing but ``compare_valid`` and
  its own output, so it is constant once loaded, as the RTL says. ``[2][1]`` depends on words 1 and 2, and the netlist's
  non-constant elements are exactly (1,0), (2,0), (2,1), (3,0), (3,1) and (3,2). ``decide_stored_full[0][11]``
  depends on ``stored_word[11]``. The netlist's names are right.
- The check lists ``[2][1]``, ``[2][2]``, ``[3][1]`` and ``[3][2]`` as different and proves ``[i][0]`` and the
  constant ones. The pattern fits a pairing of the netlist's ``[i][k]`` with the RTL's ``[i][3-k]``, where the
  elements of column 3 are constant and unread, so ``[i][0]`` finds its partner another way.
- Yosys with ``read_slang`` stores element ``k`` of an unpacked ``[4]`` row at bit ``3-k`` of the row's word. A
  pairing that took the last index as a bit number would reverse each row, which fits. The check's own code was not
  read, so this is the likely mechanism, not a shown one.
- ``push_base[0]``, ``stored_pushed[2]``, ``stored_number[3]``, ``select_pushed[2]`` and ``grp_index`` follow from that:
  they depend on ``pushed[2]``, which reads ``decide_group_full[2][0]`` and ``[2][1]``. ``pushed[3]`` reads
  ``[3][0]`` to ``[3][2]`` through an OR, which a swap of 1 and 2 leaves alone, so it is proved.

The matcher alone shows the same fault in under a minute. ``make rtl-pairing-case`` synthesizes it by itself (about
1,364 registers, no constraints), writes its database, and runs the rtl check twice in project folders of their own:
once with the netlist as written, and once with the names of its twelve two-dimensional arrays
(``decide_*`` and ``select_*`` of ``group`` and ``stored``) reversed in each row by ``scripts/reverse_rows.py``::

   rtl-pairing-case: rtl check with named registers
           fail registers: 354 of 1334 registers' next states differ from the RTL: decide_group_full[2][1], ...
   rtl-pairing-case: rtl check with reversed registers
           pass registers: 1364 of 1364 registers' next states proved equal to the RTL

A netlist that is wrong by the RTL passes, and the right one fails, so the check's pairing is at fault, not the RTL or
synthesis. Smaller cases did not show it. Eight small modules with 2 x 2 to 4 x 4 arrays, loaded element by element
or row by row, with and without an enable, a clock gate, a mask stage and a priority pick (4 to 61 registers), all
passed. One of them (27 registers) passed with its names reversed too, so in designs that small the check pairs these
registers by function and the names don't matter. The reduction stopped at the matcher.

The ``[[retimed]]`` entry is removed, because synthesis moves none of the matcher's registers. ``signoff/pending`` has
one row, ``lce:rtl:registers``, whose reason starts with ``tool:`` and names this case. ``make register-equivalence``
stands in for the register-level proof.

Stand-in
--------

``make register-equivalence`` reads the RTL with Yosys's built-in slang front end and the final netlist with the
kit's Liberty functions, holds ``scan_en`` low, takes the clock gates as enables and the macros' read data as shared
inputs, and cuts every register into a state input and a next-state output. Registers are paired by name, and an
array element is found from the declared type of its array, so element ``[i][k]`` of ``logic x [4][4]`` meets the
netlist's ``x[i][k]`` whatever bit the front end stored it in. ABC proves each pair. On the final netlist of this
release::

   register-equivalence: PASS 9841 of 9841 register bits proved equal, 0 different, 0 undecided, 41 unpaired and
   unread or constant, 0 unpaired and read, 1466 of 1466 outputs and macro pins equal, 125 s

The 41 unpaired bits are unread: the matcher's column-3 group masks, ``select_number[3]``, ``select_wrapped`` and
``push_base[4]``, the sizer's ``pk_first`` and ``delay_first``, three of the tracker's ``rd_line_ok`` bits, and
``scan_lockup_7``, which nothing reads with ``scan_en`` low.
``make register-equivalence-fails`` inverts the D input of ``u_cmp_match.decide_group_full[2][1]`` in a copy of the
netlist, and the comparison names it::

   register-equivalence: different register u_cmp_match.decide_group_full[2][1]
   register-equivalence: FAIL 9840 of 9841 register bits proved equal, 1 different, 0 undecided, ...

It also failed on a missing netlist, on a one-second solver limit (every point undecided) and on a renamed flip-flop.
Swapping the names of ``decide_group_full[3][0]`` and ``[3][2]`` in a scratch copy gave four differences, so a wrong
pairing is seen. The slang front end leaves 79 unknown values in the RTL, from bounds checks of reads in the tracker
(``tag_store[rslot + 5'd1]`` and two like it, whose five-bit index can't leave the 32-entry arrays) and from a write
of ``window_valid`` in the parser. The comparison takes them as 0, so a netlist that chose otherwise would fail, not
pass. Both targets run in ``make signoff``.

Constraint and parasitic views
------------------------------

The SDC views of release 1.0 were copies of ``constraints/``, which source the sign-off command's port budget helper
from this machine's install, so they loaded nowhere else. ``make view-sdc`` now sources each constraint file on the
final layout and writes the pin that the helper resolves into every port delay, as plain SDC.

Three findings shaped the views:

- Sign-off resolves the register clock pin nearest the mean arrival in a session for each corner, and the pin is not
  the same at SS, TT and FF. One pin for all corners, resolved with the three corners loaded, put functional setup at
  TT 1.093 ps from sign-off's, because the worst TT path now starts at a port (``hr_ready`` to
  ``u_rd_egress.out_data[105]``). So there is one view for each mode and corner, each resolved with only its corner
  loaded.
- The router's extraction leaves out the platform's via resistances. On the release 1.0 layout, its SPEF gave 22.8 ps
  of functional setup at SS, against sign-off's 40.0 ps. OpenROAD now writes the SPEF views from the final DEF with
  the platform's RC settings, vias included. The Liberty models are written from these SPEF files too.
- In shift mode ``scan_en`` holds the clock gates open through SE, and the kit's Liberty conditions the gate's CLK to
  GCLK arc so that OpenSTA passes no edge through it. With the kit's Liberty the shift slack was 20 to 53 ps off
  sign-off's. The shift check reads a run-time copy of the SEQ libraries without that condition
  (``scripts/clock_gate_liberty.tcl``), and the integration notes tell the top to do the same.

Each view is read in OpenSTA with the view netlist, the view SPEF, the kit's Liberty of its corner and the macro
model, and nothing else:

.. list-table:: SDC views against sign-off (ns)
   :header-rows: 1

   * - View
     - Setup, view
     - Setup, sign-off
     - Hold, view
     - Hold, sign-off
   * - ``lce_func_ss.sdc``
     - 0.085208
     - 0.085208
     - 0.026136
     - 0.026136
   * - ``lce_func_tt.sdc``
     - 0.288328
     - 0.288252
     - 0.014337
     - 0.014337
   * - ``lce_func_ff.sdc``
     - 0.359735
     - 0.359744
     - 0.007302
     - 0.007302
   * - ``lce_shift_ss.sdc``
     - 4.808087
     - 4.808087
     - 0.017292
     - 0.017292
   * - ``lce_shift_tt.sdc``
     - 4.857498
     - 4.857498
     - 0.011589
     - 0.011589
   * - ``lce_shift_ff.sdc``
     - 4.882055
     - 4.882163
     - 0.007302
     - 0.007302

The largest gap is 0.108 ps. The router writes the views and takes the helper's fallback ranking, so its mclk pin
differs from sign-off's at each corner while the rclk pin is the same; the slack still agrees. The check fails on a
view that sources a file, a view given to it at another corner (both in ``views-check-fails``, in CI), a report whose
hash of the final DEF differs from the file's, a report without that hash, an unknown command and an unmatched port
(seen by hand).

Release run
-----------

A fresh clone of commit ``3a673b5`` ran the test command (``.ci/run`` with an empty ``HOME``, 8 minutes, 12 steps
passed), and then ``make signoff SIGNOFF_ARGS=--record`` in the same clone (32 minutes)::

   SIGNOFF OPEN lce (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off command and 9 project checks ran; see the verdict above

The project's checks all passed in the same run: the four-state reset check, the scan shift through all eight
chains, the floorplan check, the SLVT share (3.6%), the utilization at freeze (48.18%), all 18 views with their
checks, the IR reports with the bump currents (13.3 to 22.2 mA a bump), the register comparison and its failing case.
The figures equal those of the same layout built in the working tree, apart from the bench's simulation time, and
the run wrote ``runs/signoff.csv``.

.. list-table:: Release 1.0 against release 1.0.1
   :header-rows: 1

   * - Figure
     - ``r13-release``
     - ``r14-release-1.0.1``
   * - Cells, synthesized and placed
     - 48,441 and 54,072
     - 48,418 and 54,264
   * - Cell area, utilization routed and at freeze
     - 7,972.0 um\ :sup:`2`, 54.7%, 48.0%
     - 8,005.8 um\ :sup:`2`, 54.8%, 48.2%
   * - SLVT share
     - 2.4%
     - 3.6%
   * - Setup WNS, functional, SS, TT and FF (ps)
     - +40.0, +270.8, +344.5
     - +85.2, +288.3, +359.7
   * - Setup WNS, scan shift, SS, TT and FF (ps)
     - +4,779.8, +4,844.4, +4,878.4
     - +4,808.1, +4,857.5, +4,882.2
   * - Hold, functional, SS, TT and FF (ps)
     - +27.0, +15.8, +9.4
     - +26.1, +14.3, +7.3
   * - Hold, scan shift, SS, TT and FF (ps)
     - +27.0, +15.8, +9.4
     - +17.3, +11.6, +7.3
   * - TNS, every mode and corner
     - 0
     - 0
   * - Power, IR drop VDD and VSS
     - 47.17 mW, 1.81%, 1.31%
     - 47.18 mW, 1.79%, 1.30%
   * - Clock skew
     - 23.4 ps
     - 18.9 ps
   * - Coverage, mutants (all, control)
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20
   * - rtl check, registers
     - 9,860 of 9,896 proved, 36 of the matcher on 64 random runs under ``[[retimed]]``
     - 360 reported different by the pairing fault, 145 undecided, open; no random runs reported
   * - Register comparison of our own
     - not run
     - 9,841 of 9,841 register bits proved equal

Setup moved because placement did. The parser's RTL is unchanged, but the new netlist of the matcher and the packer
gives global placement a different start, and the parser's worst path (``window`` to ``position[7]``, +85.2 ps)
came out 45 ps shorter than release 1.0's (``window[2][73]`` to ``stage_overrun``, +40.0 ps).

Hold moved on two crossings of the clock tree. The worst functional hold is ``ring_in[1]`` into
``u_ring_node.in_word[1]``, +7.3 ps at FF: the port budget counts from the rclk register pin nearest the mean
arrival, which the tree reaches 20 ps before the ring's input registers, and the flow's hold repair stopped at its
own margin there. It is the same kind of path as release 1.0's ``ring_in_valid`` (+10.2 ps). The worst shift hold at SS
is ``u_regs.req`` into its synchronizer, +17.3 ps, and the same path reads +8.7 ps at FF (+17.6 ps in release 1.0).
It is the mclk to rclk crossing that the flow repairs after the tree with the crossing exceptions lifted, and its
margin again follows how far the mclk leaf runs ahead of the synchronizer's rclk leaf. Both are met, and no target of
the README moved out of its bound.

Mutant 26 survives as in release 1.0. ``make mutant-proof`` passed on the changed RTL, with both proofs holding and
both failing on their broken copies. Timing repair put a ``CKINVDCx20`` cell on scan chain 2 as a data inverter, and
the chain trace stopped there, so ``make scan-shift`` failed in the first run on this layout. The trace now passes
clock inverters, and every chain shifts.

Left unchecked: DRC judged 40 of 200 windows, the macros' power and layout are estimates, the rtl check's register
item is open on the pairing fault with ``make register-equivalence`` standing in, mutant 26 survives with a proof in
parts only, and the scan shift simulation has no cell delays. The SDC views' mclk pins are the router's choice, not
sign-off's.
