r16-900-first: synthesis and layout at 1.111 ns
===============================================

Synthesis and every layout stage ran with ``LCE_MCLK_PERIOD`` at 1111 ps and nothing else changed from run
``r15-900-baseline`` (commit ``6e813b6``, in a build folder of its own). Synthesis aims at 92% of the period, so at
1,022 ps: it gave 48,715 cells with 8.4% SLVT, most of them in the parser and the rebuild stage.

Sign-off's timing group at both grades on this layout (every slack item passed at both):

.. list-table:: Worst slack of run r16-900-first (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, 900 MHz
     - Setup, 800 MHz
     - Hold
   * - functional SS
     - +62.8
     - +201.8
     - +24.5
   * - functional TT
     - +214.3
     - +353.3
     - +16.1
   * - functional FF
     - +263.3
     - +402.3
     - +8.9
   * - scan shift SS, TT, FF
     - +4,810.9, +4,863.4, +4,891.7
     - the same
     - +21.9, +16.1, +8.9

The layout closed 900 MHz, but it broke the plan's rule that flip-flops stay RVT (design review S3): 257 sequential
cells were SLVT, 132 ``SDFHx1`` and 88 ``SDFHx2`` among them. Synthesis bars SLVT flip-flops, so timing repair's
threshold swap put them there, and release 1.0.1 already had 58. An SLVT scan flip-flop is 11 to 14 ps faster from
clock to output at FF, more than the thinnest hold margins here, so the layout was not taken.

Fix for the next run: the flow's don't-use list bars SLVT flip-flops, latches and clock gates, so that repair can't
swap them. The parser's write of ``window_valid[arrival_slot]`` was given a defined result for the same run, as the
lane plan's change list records. This run's database was later overwritten by a rebuild in its folder, so only sign-off's
copy in its output folder remains.
