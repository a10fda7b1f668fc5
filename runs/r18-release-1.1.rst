r18-release-1.1: one layout signed off at 800 MHz and at 900 MHz
================================================================

Release 1.1 adds the DDR5-7200 speed grade: the same layout, closed at 1.111 ns, is judged by the sign-off command
twice, with ``signoff/lce.toml`` (800 MHz) and ``signoff/lce_900.toml`` (900 MHz). This record gives the release run
and compares it with release 1.0.1.

Release run
-----------

A fresh clone of commit ``72ab8a4`` ran the test command (``.ci/run`` with an empty ``HOME``, 14 steps passed in 13.5
minutes, the bench and the early check at both grades among them), and then ``make signoff SIGNOFF_ARGS=--record`` in
the same clone::

   SIGNOFF OPEN lce (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lce_900 (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off command at 2 grades and 9 project checks ran; see the verdicts above

Both grades are open on the rtl check's register item alone, the tool row of ``signoff/pending`` (360 of the
matcher's registers paired with the wrong RTL element, as in release 1.0.1). Every other check passed at both grades,
so the 900 MHz grade has no miss of its own, and the 800 MHz grade keeps release 1.0.1's verdict. The lock check passed
at both grades, so ``tb/`` equals the locked testbench. The project's checks all passed in the same run: the four-state
reset check, the scan shift through all eight chains, the floorplan check, the SLVT share (5.9%), the utilization at
freeze (48.15%), all 26 views with their checks (the twelve constraint views within 0.001 ps of sign-off's worst setup
and hold), the IR reports and bump currents of both grades, the register comparison (9,841 of 9,841 register bits) and
its failing case. The run wrote the rows of both configurations in ``runs/signoff.csv``.

Outside the release run, ``make mutant-proof`` passed on the working tree of this commit (4 passed, 0 failed), so the
surviving mutant 26 is still shown harmless on the new RTL; the packer is unchanged. ``make rtl-pairing-case`` gave the
same result as in release 1.0.1 (354 of 1,334 registers reported different as written, 1,364 of 1,364 proved with the
names reversed), and the full rtl check again reported the same 360 registers at both grades.

The final and placed DEF files have the same SHA-256 as those of run ``r17-900-rvt-flops`` in the working tree, so the
picture drawn there is this layout's.

Release 1.0.1 against release 1.1
---------------------------------

.. list-table:: Release 1.0.1 against release 1.1 (sign-off's figures)
   :header-rows: 1

   * - Figure
     - ``r14-release-1.0.1``, 800 MHz
     - ``r18-release-1.1``, 800 MHz
     - ``r18-release-1.1``, 900 MHz
   * - Setup WNS, functional, SS, TT and FF (ps)
     - +85.2, +288.3, +359.7
     - +177.5, +304.6, +372.5
     - +38.5, +165.6, +233.5
   * - Setup WNS, scan shift, SS, TT and FF (ps)
     - +4,808.1, +4,857.5, +4,882.2
     - +4,772.2, +4,839.7, +4,876.6
     - +4,772.2, +4,839.7, +4,876.6
   * - TNS, every mode and corner (ps)
     - 0
     - 0
     - 0
   * - Hold, functional, SS, TT and FF (ps)
     - +26.1, +14.3, +7.3
     - +28.8, +14.3, +8.1
     - +28.8, +14.3, +8.1
   * - Hold, scan shift, SS, TT and FF (ps)
     - +17.3, +11.6, +7.3
     - +28.8, +14.3, +8.1
     - +28.8, +14.3, +8.1
   * - Cells, synthesized and placed
     - 48,418 and 54,264
     - 48,163 and 53,834
     - the same layout
   * - SLVT share of placed logic cells
     - 3.6%
     - 5.9%
     - the same layout
   * - Cell area, utilization routed and at freeze
     - 8,005.8 um\ :sup:`2`, 54.8%, 48.2%
     - 7,976.4 um\ :sup:`2`, 54.7%, 48.15%
     - the same layout
   * - Power on the workload (mW)
     - 47.18
     - 47.29
     - 53.15
   * - of which macros, clock (mW)
     - 24.61, 4.35
     - 24.65, 4.40
     - 27.73, 4.94
   * - Leakage at TT (mW)
     - 0.027
     - 0.039
     - 0.039
   * - Static IR drop, VDD and VSS
     - 1.79%, 1.30%
     - 1.64%, 1.38%
     - 1.85%, 1.56%
   * - Bump currents (mA a bump, a net)
     - 13.3 to 22.2, 67.4
     - 13.4 to 22.2, 67.6
     - 15.1 to 24.9, 75.9
   * - Clock skew (ps)
     - 18.9
     - 17.5
     - 17.5
   * - Coverage, mutants (all, control)
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20
   * - DRC markers in judged rules, stock markers
     - 0, 49,822
     - 0, 49,119
     - the same layout

Why the figures moved:

- Setup. Synthesis and layout now aim at 1.111 ns, so the parser's position loop and the rebuild chain, the two groups
  that missed in run ``r15-900-baseline``, went to SLVT combinational cells and gained 99.7 and 126.9 ps at SS. At
  900 MHz the worst path is the port path from ``hr_ready`` through a hold buffer into the read egress's output
  flip-flops (+38.5 ps), whose inside budget shrank by the whole 139 ps. At 800 MHz the same layout has +177.5 ps.
  Scan shift lost 36 ps at SS on its own paths, with 4.77 ns still to spare.
- Hold. The worst hold at FF is ``ring_in[0]`` into the ring node's input register in both modes (+8.1 ps; release
  1.0.1 had ``ring_in[1]`` at +7.3 ps), the port path whose budget counts from the rclk register pin nearest the mean
  arrival. The shift crossing from ``u_regs.req`` into its synchronizer is no longer the worst. Flip-flops are all RVT,
  so the SLVT cells shortened no clock-to-output.
- Cells and area fell slightly: synthesis of the new RTL at the new aim gave 255 fewer cells, and the tree and repair
  added 5,671 where they had added 5,846.
- Power at 900 MHz is 1.124 times that at 800 MHz, about the clock ratio, and leakage rose with the SLVT share but is
  still 0.08% of the total at TT (about 7 times more at SS). IR drop follows the power: 1.85% at 900 MHz against the
  2.4% limit.
