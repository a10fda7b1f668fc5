r15-900-baseline: the release 1.0.1 layout timed at 900 MHz
===========================================================

The routed layout of release 1.0.1 (commit ``3a673b5``, run ``r14-release-1.0.1``) was timed with the 900 MHz
constraints: ``signoff run signoff/lce_900.toml --only design,timing`` at commit ``6e813b6``, whose functional
constraints read the period from the configuration. The same run with ``signoff/lce.toml`` gave the release's 800 MHz
figures back (every slack item passed), so the period variable changes nothing at 800 MHz.

Verdict of the timing group at 900 MHz::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.053792 ns (at least 0), u_dcp_parse.window[1][71]$_DFFE_PP_/QN to
         u_dcp_parse.position[7]$_SDFFE_PP0P_/D; 165 of 20328 endpoints miss, by 2.894 ns in all
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.111 setup_slack_ns=-0.053792 hold_slack_ns=0.007302

``scripts/endpoint_table.tcl`` read sign-off's database and SS parasitics of the same run and counted the endpoints
below 0 ps by unit, with the same 165 endpoints as sign-off:

.. list-table:: Failing setup endpoints at 900 MHz, functional mode, SS
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Port paths
     - Start and end
   * - Parser
     - 17
     - -53.8
     - 0
     - ``window`` to ``position`` (8), ``stage_relative`` (8) and ``stage_overrun`` (1)
   * - Rebuild stage
     - 148
     - -43.2
     - 0
     - ``u_dcp_parse.dg_codes`` to ``dictionary`` (145) and ``rrb_wr_data`` (3)

Scan shift has no failing endpoint at SS. No failing path starts or ends at a port. The port paths nearest to failing
are ``hr_ready`` into the read egress's 145 output flip-flops, +8.9 ps at 900 MHz, through the hold enable that lets a
beat leave every cycle. Hold is +7.3 ps at FF, as at 800 MHz, since hold does not depend on the period.

The two groups are the plan's two critical loops: the parser's position loop, four code steps through the one-hot
jump tables, and the rebuild stage's in-group chain of 4:1 selects into the dictionary. The release 1.0.1 netlist was
synthesized for 1.25 ns and has 3.6% SLVT cells, so the first means is to synthesize and lay out for 1.111 ns, which
lets synthesis and repair put the loops' combinational cells on SLVT.
