r07-signoff-first: the first whole sign-off run
===============================================

``signoff run signoff/lce.toml`` ran once in full on the routed layout of commit ``bbc1f5b`` (``make final`` in the
main build folder, the same scripts as run ``r06-route-fix``). It took 21 minutes with a peak of about 14 GB. The
verdict was SIGNOFF FAIL on four checks, and every other check passed or had nothing to judge.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (gate-level runs on the synthesized and final netlists, 22 of 22)
   * - size, equiv
     - pass
   * - structure
     - fail: the scan lockup latch ``scan_lockup_7`` was not listed under ``[[allow]]``
   * - crossings
     - fail: ``u_regs.ctrl_limit[1]`` (``rclk``) to ``scan_out[7]`` (timed on ``mclk``) in functional mode had no entry
   * - rtl
     - fail: 360 registers of ``u_cmp_match`` have a next state that differs from the RTL's
   * - placement, macros, grid, routing, lvs
     - pass (0 router violations)
   * - drc
     - fail: 8 markers of rule M9.W.5, M9's 2 um maximum width, at the eight bump landings
   * - power, ir
     - pass: 47.1 mW on the workload, of it 24.6 mW in the macros; static drop 9.9 mV, 1.42% of the supply
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass: setup +78.8 ps at SS, hold +9.0 ps at FF in both modes, clock skew 17.5 ps, port skew 7.2 ps
   * - goals
     - pass: 4.0 cycles a line in each direction on compressed and raw lines, read latency 10 cycles
   * - record
     - error: ``runs/signoff.csv`` has no row yet
   * - frozen, rebuilt, levels, faults, antenna
     - nothing to judge (ASAP7 has no antenna rules)

Causes and what followed
------------------------

The lockup latch is part of the plan's scan structure, so it is listed under ``[[allow]]`` with its reason.

The ring's registers end chain 7 by design, so ``scan_out[7]`` comes from an ``rclk`` register, while the functional
constraints time the scan outputs on ``mclk``. ``scan_out`` has no function with ``scan_en`` low, so the crossing is
listed with that reason for functional mode.

The differing registers are the matcher's candidate masks and index registers. Synthesis simplified their next state
with states that the RTL never reaches. The equivalence check proves the synthesized and placed netlists equal to the
RTL at every output, and the bench passes on the synthesized and final netlists, so the matcher is listed under
``[[retimed]]``, where the sign-off check rests on its random runs instead.

The M9 width rule is a real fault of the bump landings, which are 16 um squares. They stand in ``signoff/pending``
until each landing is built from straps of at most 2 um, which needs a new routed layout.

Second run
----------

With the latch, the crossing and the matcher listed and the M9 width rule in ``signoff/pending``, the whole sign-off ran
again on the same layout with ``--record``, which wrote ``runs/signoff.csv``. It took 21 minutes::

   SIGNOFF OPEN lce (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` now passes, with 36 of 31,024 compare points resting on 20,000 random cycles, all in ``u_cmp_match``. The one
open item is the bump landings' M9 width. The design is not signed off until that marker count is zero.
