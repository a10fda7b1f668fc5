Runs
====

Each run that decided something has a record beside this table. Setup is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and ideal clocks until the clock tree exists, and hold is at the slow corner unless the row names
another. Area is standard-cell area, from synthesis where the stage is synthesis or placement and of the final layout
as sign-off measures it where sign-off ran on a layout. Utilization is cells, taps and macros over the core. The
records of runs ``r06-route-fix`` and ``r09-signoff-pass`` give every corner of both modes. The DRC column counts
markers of the sign-off DRC deck; runs that stopped at the router give its own violation count in parentheses, because
router violations are not DRC markers. From run ``r15-900-baseline`` on, the WNS column names the speed grade, since one
layout is timed at 900 MHz and at 800 MHz; hold does not depend on the period.

Runs ``r01-synth`` and ``r02-place`` synthesized the same RTL with different synthesis scripts, so their cell counts
differ by 1,033. Run ``r01-synth`` used an earlier script that was not kept. Run ``r02-place`` and every later run use
the synthesis script of the tool layer (see the tools README), which is the one in use.

.. list-table:: Run table
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - ``r01-synth``
     - ``3ad1b18``
     - synthesis
     - 48,243 (earlier script)
     - 8,922
     - none
     - +105 (estimate)
     - 0
     - none
     - none
     - none
   * - ``r02-place``
     - ``096d8b6``
     - placement
     - 49,276 (script in use)
     - 8,980
     - 52.4%
     - +67.2
     - 0
     - +7.8
     - none reported
     - not routed
   * - ``r03-bench``
     - ``b68c12b``
     - bench on RTL
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``r04-reset-check``
     - ``8d0145b``
     - placement
     - 48,449
     - 8,917
     - 52.2%
     - +108.3
     - 0
     - +7.5
     - none reported
     - not routed
   * - ``r05-route-trial``
     - ``8e78a42``
     - GDS
     - 57,772 (final)
     - none
     - 53.3%
     - +67.0
     - 0
     - +8.8 (FF)
     - 0
     - not run (2 router violations)
   * - ``r06-route-fix``
     - ``bbc1f5b``
     - GDS
     - 57,790 (final)
     - none
     - 53.3%
     - +78.8 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - not run (0 router violations)
   * - ``r07-signoff-first``
     - ``bbc1f5b``
     - sign-off
     - 48,441 (synthesis)
     - 7,956
     - 53.3%
     - +78.8
     - 0
     - +9.0 (FF)
     - 0
     - 8 (M9.W.5)
   * - ``r08-freeze-outline``
     - ``b8b9f30``
     - sign-off
     - 54,073 (placed)
     - 7,951
     - 54.5%
     - +75.1
     - 0
     - +5.7 (FF)
     - 0
     - 0
   * - ``r09-signoff-pass``
     - ``44c6cb8``
     - sign-off, PASS
     - 54,090 (placed)
     - 7,952
     - 54.6%
     - +65.5
     - 0
     - +5.5 (FF)
     - 0
     - 0
   * - ``r10-clean-rebuild``
     - ``aa63c61``
     - sign-off, PASS, clean clone
     - 54,090 (placed)
     - 7,952
     - 54.6%
     - +65.5
     - 0
     - +5.5 (FF)
     - 0
     - 0
   * - ``r11-matcher-equivalence``
     - ``d1a551c``
     - rtl check without the matcher's entry
     - 48,441 (synthesized)
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``r12-closure-signoff``
     - ``6d3bd36``
     - sign-off, PASS, outline and bump limits
     - 54,072 (placed)
     - 7,972
     - 54.7%
     - +40.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
   * - ``r13-release``
     - ``5e91023``
     - sign-off, PASS, release 1.0 from a fresh clone
     - 54,072 (placed)
     - 7,972
     - 54.7%
     - +40.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
   * - ``r14-release-1.0.1``
     - ``3a673b5``
     - sign-off, OPEN (rtl, tool fault), release 1.0.1 from a fresh clone
     - 54,264 (placed)
     - 8,006
     - 54.8%
     - +85.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
   * - ``r15-900-baseline``
     - ``6e813b6``
     - timing of the release 1.0.1 layout at 900 MHz
     - 54,264 (placed)
     - 8,006
     - 54.8%
     - -53.8 (900 MHz, 165 endpoints)
     - -2,894
     - +7.3 (FF)
     - 0
     - not run
   * - ``r16-900-first``
     - ``6e813b6``
     - GDS at 1.111 ns, sign-off timing at both grades
     - 48,715 (synthesized)
     - none
     - none
     - +62.8 (900 MHz), +201.8 (800 MHz)
     - 0
     - +8.9 (FF)
     - 0
     - not run
   * - ``r17-900-rvt-flops``
     - ``219b182``
     - sign-off at both grades, working tree
     - 53,834 (placed)
     - 7,976
     - 54.7%
     - +38.5 (900 MHz), +177.5 (800 MHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0
   * - ``r18-release-1.1``
     - ``72ab8a4``
     - sign-off at both grades, OPEN (rtl, tool fault), release 1.1 from a fresh clone
     - 53,834 (placed)
     - 7,976
     - 54.7%
     - +38.5 (900 MHz), +177.5 (800 MHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0
   * - ``r19-release-1.2``
     - ``bb33845``
     - functional ECO on release 1.1's layout, sign-off at both grades, OPEN (rtl, tool fault), release 1.2 from a
       fresh clone
     - 54,366 (placed)
     - 8,050
     - 55.1%
     - +34.3 (900 MHz), +173.3 (800 MHz)
     - 0
     - +7.9 (FF)
     - 0
     - 0
   * - ``r20-release-1.2.1``
     - ``bcbbc5b``
     - the matcher's rows declared descending, release 1.2's layout unchanged, sign-off at both grades, PASS, release
       1.2.1 from a fresh clone
     - 54,366 (placed)
     - 8,050
     - 55.1%
     - +34.3 (900 MHz), +173.3 (800 MHz)
     - 0
     - +7.9 (FF)
     - 0
     - 0
   * - ``r21-release-1.3``
     - ``0fef95c``
     - 1,034 spare cells placed into release 1.2.1's layout, sign-off at both grades, PASS, release 1.3 from a fresh
       clone
     - 55,400 (placed)
     - 8,177
     - 55.7%
     - +33.1 (900 MHz), +172.1 (800 MHz)
     - 0
     - +7.9 (FF)
     - 0
     - 0
   * - ``r22-release-1.4``
     - ``f075c7c``
     - new layout of the RTL with the line counters and the admission mend, spares placed again, sign-off at both
       grades, PASS, release 1.4 from a fresh clone
     - 55,843 (placed)
     - 8,220
     - 56.0%
     - +56.4 (900 MHz), +195.4 (800 MHz)
     - 0
     - +9.5 (FF)
     - 0
     - 0
   * - ``r23-release-1.5``
     - ``9731f53``
     - ingress without stage entries, new layout with the spares placed again, sign-off at both grades, PASS,
       release 1.5 from a fresh clone
     - 53,324 (placed)
     - 7,780
     - 53.6%
     - +44.9 (900 MHz), +183.9 (800 MHz)
     - 0
     - +7.0 (FF)
     - 0
     - 0
   * - ``r24-release-1.6``
     - ``2ff5c7a``
     - admission on the slot count alone, new layout with the spares placed again, sign-off at both grades, PASS,
       release 1.6 from a fresh clone
     - 53,182 (placed)
     - 7,772
     - 53.6%
     - +18.0 (900 MHz), +157.0 (800 MHz)
     - 0
     - +9.8 (FF)
     - 0
     - 0
