r11-matcher-equivalence: the matcher's registers against the RTL
=================================================================

The rtl check of sign-off proves 30,988 of 31,024 compare points and leaves 36 registers of ``u_cmp_match`` to its
random runs, because the whole matcher is listed under ``[[retimed]]``. This run tried to remove that entry, so that
the netlist could be proved against the RTL register by register. It did not succeed, and the entry stays. Nothing in
synthesis or layout changed, so cells and slack are those of run ``r09-signoff-pass`` (48,441 synthesized cells,
setup +65.5 ps at SS).

Sign-off without the entry
--------------------------

The rtl check alone (``--only rtl``, 4 cores, 284 s) on the layout of commit ``d1a551c`` with a copy of
``signoff/lce.toml`` that lacked the ``[[retimed]]`` entry failed::

   FAIL  rtl          5 of 6 items passed, 284 s
         fail registers: 360 of 9848 registers' next states differ from the RTL: u_cmp_match.decide_group_full[2][1],
         u_cmp_match.decide_group_full[2][2], u_cmp_match.decide_group_full[3][1], ... and 355 more

.. list-table:: Registers whose next state the rtl check finds different
   :header-rows: 1

   * - Registers of ``u_cmp_match``
     - Bits
   * - ``decide_stored_full``, ``decide_stored_upper3``, ``decide_stored_upper2``
     - 144
   * - ``select_stored_full``, ``select_stored_upper3``, ``select_stored_upper2``
     - 144
   * - ``decide_group_*`` and ``select_group_*`` (words 2 and 3 against words 1 and 2)
     - 36
   * - ``grp_index``
     - 16
   * - ``stored_number`` (entries 3, 7 and 11), ``stored_pushed`` (entries 2, 6 and 10), ``select_pushed[2]``
     - 16
   * - ``push_base[3:0]``
     - 4

A further 146 points were undecided in that run: 128 in ``u_dcp_parse.stage_chunk``, 11 in ``u_cmp_size``, one in
``u_dcp_parse.position_hot`` and six in the matcher. With the entry in place, run ``r09-signoff-pass`` left 36 points
undecided, all of them in the matcher.

Synthesis
---------

The synthesis log and the register ladder of the stages were read for the matcher. Every one of its 1,364 register
bits is kept under its RTL name and polarity, and 33 go as unread (the word-3 columns of the group masks, the fourth
``select_number`` word, ``select_wrapped`` and ``push_base[4]``). No step retimes, recodes, merges or re-derives a
register, so no synthesis setting was found that would keep these registers closer to the RTL.

To see whether synthesis changed any next state, each register of the synthesized netlist was cut into a state input
and a next-state output, and compared with the same register of the synthesis tool's word-level reference of the RTL.
Registers were paired by name, and the macros' read data was shared between the two designs. Yosys built the miter
and ABC solved it:

.. list-table:: Next-state comparison with the registers cut
   :header-rows: 1

   * - Netlist
     - Reference
     - Register bits compared
     - Different
   * - ``build/synth/lce.v``, whole lane
     - the synthesis tool's reference of the RTL
     - 9,842
     - 0
   * - ``build/synth/lce.v``, whole lane
     - the lane read by Yosys with slang, with the rtl check's read options
     - 9,843
     - 0
   * - the final netlist of the layout, scan flip-flops taken with ``scan_en`` low
     - the lane read by Yosys with slang, with the rtl check's read options
     - 9,836
     - 0
   * - the matcher synthesized alone with the same settings
     - the synthesis tool's reference of the matcher
     - 1,364
     - 0
   * - the matcher synthesized alone with the same settings
     - the matcher read by Yosys with slang, as the rtl check reads RTL
     - 1,364
     - 0

The comparison was seen to fail once: with the data input of ``u_cmp_match.decide_stored_full[0][3]`` inverted in the
netlist, exactly that register came out different. Values that the RTL leaves open were taken as 0 in both designs.

So the next state of every register, in the synthesized and in the final netlist, equals the RTL both as synthesis
reads it and as Yosys with slang reads it. A handful of bits on each side found no partner by name (four bits of
``u_dcp_parse.position_hot`` among them) and were left out of these counts. The cause of the 360 differences that the
rtl check reports was not found. They all lie in registers that the RTL declares as two-dimensional unpacked arrays
and in their readers, so the pairing of such bits with the netlist's registers is the likeliest cause, but this was
not shown. The comparison scripts live in the build folder only and are not part of the project.

Result
------

The ``[[retimed]]`` entry stays, with its reason restated: the matcher's registers rest on the check's random runs,
while the equivalence check proves the netlist equal to the RTL at every output and the bench passes on the
synthesized and final netlists. A netlist that later ECOs are proven against still lacks a register-for-register
proof of the matcher, and this stays open.
