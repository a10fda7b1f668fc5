r10-clean-rebuild: make signoff from a clean checkout
=====================================================

A fresh clone of commit ``aa63c61`` ran the test command (``.ci/run``, 11 minutes, 12 steps passed), and then
``make signoff`` in the same clone with an empty ``HOME``. The target rebuilt the clock tree, routing and GDS from the
placed database that the test command had left, ran the whole sign-off and the project's checks, and took 25 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off command and 7 project checks ran; see the verdict above

The record check compares the run's main figures with ``runs/signoff.csv``, written by run ``r09-signoff-pass`` in the
main build folder, and every one of them came out equal: setup slack +65.5 ps, hold slack +5.5 ps, power 47.156 mW,
wire length 348,094 um and cell area 7,951.9 um\ :sup:`2`. At a pinned thread count the flow repeats exactly, so the
committed scripts give the signed-off layout.

DRC draws 40 of the die's 200 windows in each run. Runs of the DRC check alone with ``--seed 2``, ``3`` and ``4`` on
the layout of run ``r09-signoff-pass`` judged other windows, and each passed with no marker in a judged rule.
