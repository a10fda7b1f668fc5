r04-reset-check: unknown outputs after reset, and the shared stream units
==========================================================================

The four-state reset check (``make reset-check``) runs three bench runs (``ring``, ``mreset``, ``march``) in four-state
simulation, where every register and memory word starts unknown. The bench fails a run on any unknown output after
reset.

Before
------

On the RTL of commit ``44ee89f`` all three runs failed, each with 30 errors from the first cycle after reset::

   ERROR at 58.125 ns, mclk cycle 46: unknown value on an output
   reset-check: 0 passed, 3 failed

The valid and ready outputs were known. ``hr_data``, ``hr_tag``, ``hr_poison``, ``mw_data``, ``mw_tag`` and
``mw_beats`` were not: the egress output registers were loaded on every cycle in which nothing was offered, and then
took the buffer's read data, which is unknown until the first read. The two-state bench could not see this, since its
simulator starts every bit at a random value.

Fix
---

The output registers now load only a beat that is offered, so they hold 0 from reset until the first beat and then the
last beat offered, which the interface specification now states. At the same time the two ingress units, which were
the same logic on different streams, became one module ``lce_ingress``, and the two egress units one module
``lce_egress`` with the stream's sideband (beats or poison) as a parameter.

After
-----

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make reset-check``
     - 0 passed, 3 failed
     - 3 passed, 0 failed
   * - Bench, coverage
     - pass, 100% lines and branches
     - pass, 100% lines and branches
   * - Mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20, then 28 of 30, 18 of 20 with the check below
   * - Cells after synthesis
     - 49,276
     - 48,449
   * - Setup slack after placement, SS, ideal clocks
     - +67.2 ps
     - +108.3 ps
   * - Hold slack after placement, SS
     - +7.8 ps
     - +7.5 ps
   * - Utilization
     - 52.4%
     - 52.2%
   * - Static drop estimate, VDD and VSS
     - 1.76%, 1.74%
     - 1.78%, 1.74%

The new survivor was the reset value of one bit of ``hr_tag``, which no check read while valid was low. The bench now
checks the rule above on both output streams in every run, and catches it in the ``latency`` run::

   hr_ with valid low: tag 0008 ... expected tag 0000 ... (0 since mclk reset)

A copy of the bench that expects a tag of 1 after reset fails ``workload`` with 35 errors and ``mreset`` with 732, so
the check does read the outputs. The setup figure moved by 41 ps with no change to the parser, whose paths are
still the worst, so that difference is placement noise and not a gain.
