r12-closure-signoff: sign-off against the outline and bump limits
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``6d3bd36``. Since run ``r09-signoff-pass`` the specification's
limits have gained the outline goal (``die_area_um2`` from 19,500 to 19,531 um\ :sup:`2`) and the feed points of the
eight bumps, the flow repairs hold between the two clock domains as scan shift times it, and the bench checks poisoned
read words. The layout was rebuilt by ``make final`` at four threads. The sign-off command took 21 minutes and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal is among the passed items (``die_area_um2/min`` and ``/max``, 19,530.8 um\ :sup:`2`). The project's
own checks then passed: four-state reset check (3 runs), scan shift through all eight chains of the final netlist,
floorplan check, SLVT share and utilization, utilization at RTL freeze, the hand-off views with the new shift models,
scan chain view and grid view, and the IR reports with the bump currents. The run wrote ``runs/signoff.csv``.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``r09-signoff-pass``
     - ``r12-closure-signoff``
   * - Setup WNS at SS, functional
     - +65.5 ps
     - +40.0 ps
   * - Setup WNS at TT and FF, functional
     - +275.4 and +351.0 ps
     - +270.8 and +344.5 ps
   * - Setup WNS in scan shift, SS, TT and FF
     - +4,778.5, +4,843.3 and +4,877.5 ps
     - +4,779.8, +4,844.4 and +4,878.4 ps
   * - Hold, functional, SS, TT and FF
     - +24.5, +13.3 and +8.1 ps
     - +27.0, +15.8 and +9.4 ps
   * - Hold, scan shift, SS, TT and FF
     - +19.2, +9.3 and +5.5 ps
     - +27.0, +15.8 and +9.4 ps
   * - ``u_regs.req`` into its synchronizer, shift, FF
     - +5.5 ps
     - +17.6 ps
   * - ``ring_in_valid`` into ``u_ring_node.in_valid``, FF
     - +8.1 ps
     - +10.2 ps
   * - Cells placed, cell area
     - 54,090, 7,951.9 um\ :sup:`2`
     - 54,072, 7,972.0 um\ :sup:`2`
   * - Utilization routed, SLVT share
     - 54.6%, 4.1%
     - 54.7%, 2.4%
   * - Wire length
     - 348,094 um
     - 347,604 um
   * - Power, IR drop VDD and VSS
     - 47.16 mW, 1.81% and 1.31%
     - 47.17 mW, 1.81% and 1.31%
   * - Router violations, judged DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Clock skew
     - 25.1 ps
     - 23.4 ps
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

Every stage before the clock tree is unchanged, so placement and the 48,441 synthesized cells are those of run
``r09-signoff-pass``. Setup at SS lost 25.5 ps, because the extra repair moved the later stages of the flow: the worst
path is now ``u_dcp_parse.window[2][73]`` to ``u_dcp_parse.stage_overrun``, where it was in the matcher before. TNS is
0 in every mode and corner.

Thin hold, read and recorded
----------------------------

In run ``r09-signoff-pass`` the thinnest hold was +5.5 ps at FF in scan shift, from ``u_regs.req`` (``mclk``)
through one inverter into ``u_regs.u_req_sync.first_stage`` (``rclk``)::

   0.1246 ^ u_regs.req$_SDFFE_PP0P_/CLK        launch, mclk tree, early
   0.1675 v u_regs.u_req_sync.first_stage/D    clock-to-output 34.5 ps, inverter 8.3 ps
   0.1535 ^ u_regs.u_req_sync.first_stage/CLK  capture, rclk tree with its six delay buffers, late
   0.1621   required, with 8 ps uncertainty and 0.6 ps hold
   0.0055   slack

Scan shift runs both clocks in phase, so the margin is the 43 ps data path less the 29 ps by which the ``rclk`` tree
reaches the synchronizer after the ``mclk`` tree reaches ``u_regs.req``. The flow delays the ``rclk`` tree to the
``mclk`` tree's insertion delay, but it timed only the functional mode, whose constraints check no hold between the
domains. No step repaired this path, so any later change of either tree could have turned it negative, and only
sign-off would have seen it. The flow now repairs hold on these crossings after the clock tree, with the functional
hold exceptions between ``mclk`` and ``rclk`` lifted for that one step. The step found this one endpoint under the
flow's 10 ps margin, at 9.0 ps, and sign-off now reads it at +17.6 ps.

The functional +8.1 ps at FF ran from ``ring_in_valid`` through the input buffer and one hold buffer into
``u_ring_node.in_valid``. Its minimum input delay of 0 ps counts from the ``rclk`` arrival at the ring input
registers, early at 134.8 ps, while the capturing register's clock arrives late at 153.3 ps on another leaf. The
36 ps of buffers cover those 18.5 ps, the 8 ps of uncertainty and 1.7 ps of hold. The flow's hold repair sees this
path and kept 10 ps by its own estimate, so only a larger gap between the flow's parasitics and sign-off's than the
1.9 ps seen here could turn it negative. It now reads +10.2 ps.

The thinnest hold is now +9.4 ps at FF in both modes, on a scan path between two matcher registers
(``u_cmp_match.grp_words[60]`` to ``grp_words[91]``), which the flow repairs to its margin like every path inside
``mclk``.

Surviving mutants
-----------------

Run ``r09-signoff-pass`` left three mutants alive. The bench now catches two of them, and the third is shown harmless
by its own proof but stays a survivor.

Mutant 9 inverts the rebuild stage's slot compare for entry 15, and mutant 96 moves its push pointer while no group is
valid. Neither changes a word that the specification defines, but both change the dictionary that the lane keeps from
line to line, and a bad index reads that dictionary. The word then leaves on a poisoned beat, whose data the
specification leaves open and the bench did not check. The bench model now carries the decoder's entries across
lines, marks a word as known only where its code lies inside the stated beats and the entry that it reads is known,
and the bench checks those words on poisoned beats. The ``errors`` run gained a raw line whose parse stalls between
groups 1 and 2, then a line of bad indexes (15, 11, 7 and 3), a line of four pushes, and the bad-index line again.
The mutation check shows both caught::

   9,all,caught,test=errors,"rtl/lce_dcp_rebuild.sv:181: 'slot[position] == 4'(entry)' inverted, ..."
   96,control,caught,test=errors,"rtl/lce_dcp_rebuild.sv:194: u_dcp_parse.dg_valid stuck at 1 as the condition ..."

Mutant 26 holds ``line_beat[1]`` at 0 in the first-beat flag of the packer's second emit slot. The flag differs only
while ``line_beat`` is 3, and there the packer never fills its second slot. The equivalence check of the mutated RTL
against the RTL at the lane's ports ran out of its 600 s budget without an answer, and a bounded search of a miter of
the two lanes reached 21 clock cycles in 10 minutes. ``make mutant-proof`` (outside CI, about 4 minutes) proves two
properties with sby instead, on a copy of the RTL that ``scripts/mutate_rtl.py`` writes from the mutant's
description: the matcher sends every line as four groups in a row, and given that order the sizer and packer never
fill the second emit slot in a line's fourth beat, and every first-beat flag that the packer loads equals the
mutant's. Both start from all registers at zero, and each fails on a broken copy of the RTL::

   mutant-proof: match_order on lane ended PASS, as it should
   mutant-proof: pack_slot on lane ended PASS, as it should
   mutant-proof: match_order on broken_matcher ended FAIL, as it should
   mutant-proof: pack_slot on broken_sizer ended FAIL, as it should
   mutant-proof: 4 passed, 0 failed

This is a proof in two parts over the matcher, sizer and packer, not an equivalence check of the whole lane at its
ports, so mutant 26 stays listed as a survivor.

Equivalence
-----------

The ``[[retimed]]`` entry for the matcher stays. Run ``r11-matcher-equivalence`` gives what was tried and why the
register-for-register proof is still open.

Left unchecked
--------------

DRC judged 40 of the die's 200 windows, and 47,508 markers lie in 14 rules that stock blocks break too. The macros'
power and layout are the specification's 3 mW and their LEF, so power and IR drop are estimates. The rtl check rests
36 compare points of the matcher on its random runs. The scan shift simulation has no cell delays.
