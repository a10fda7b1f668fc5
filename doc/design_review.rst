Cattolica-LCE design review
===========================

The plan was reviewed before design work against the requirements alone. Concrete cases were worked through it and
its budgets were recomputed. A second reading of the plan and the requirements added two cases on line framing
(rows 17 and 18). Each row gives the failing case, its severity, the fix taken into the
plan (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their ``+test``
value.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With every port registered, ``mw_ready`` and ``hr_ready`` reach only their own flop, so a beat leaves only every second cycle (8 cycles a line).
     - high
     - An outbound stream's ready also drives the hold enable of its own output flops. Inbound streams keep a registered ready, and an ingress admits a line only when its buffer slot is certain, so the beat still in flight when ready falls is written from the ingress's head register like any other.
     - ``workload`` and ``raw`` (cycles per line), ``backpressure``
   * - 2
     - A parser window of one line, or of two beats, loses about three cycles at every line change, and group 1 can span bits 126 to 261.
     - medium
     - Three-beat window of the current line and a two-beat prefetch of the next. The position stage passes the codes' bits forward.
     - ``workload`` (back-to-back lines), ``latency`` (group 1 across three beats)
   * - 3
     - A 3-bit index at depth 8 gives odd code lengths that an even-offset parser misses. At depth 8 a word can match a slot that an earlier word of its own group has just overwritten.
     - medium
     - The index field is 4 bits at every depth, and an index with bit 3 set is an error at depth 8. The matcher sees only the current content of each slot.
     - model cases ``depth8_eviction`` and ``index8_depth8``, ``codes``, ``make bench-depth8``
   * - 4
     - An error found after the first beat has left makes a per-line poison flag wrong on that beat, and a stale entry from the previous line was returned.
     - medium
     - ``hr_poison`` is valid on the last beat and on every beat from the first failing group. Three errors are defined: reserved prefix, index not below the valid entries, codes past the stated beats.
     - ``errors`` (each error in the first and in the last group)
   * - 5
     - Gated registers with synchronous reset never see a reset edge at power-up, so an unknown BIST state can make ``hw_ready`` unknown.
     - medium
     - The synchronized reset is ORed into every clock gate's enable.
     - ``make reset-check`` (every bench output known after reset in four-state simulation)
   * - 6
     - A beat accepted in the cycle that BIST starts is written into a macro that BIST now owns, and under sustained traffic BIST never starts.
     - medium
     - A start drops every ready first, waits with the readies low until both directions have drained, and then takes the macros.
     - ``bist_traffic``
   * - 7
     - After a ring write and an ``mclk`` reset alone, the ``mclk`` copy returns to its default while the ring still holds the written value.
     - medium
     - After an ``mclk`` reset the ``mclk`` side fetches a fresh copy and keeps its readies low until it arrives.
     - ``mreset``
   * - 8
     - The kit macro's Liberty gives its clock pins 4.3 mW at 800 MHz, and sign-off adds the specified 3 mW on top, about 98 mW in all.
     - high
     - Flow and sign-off read a run-time copy of the macro Liberty without its power groups, and sign-off adds 3 mW per macro.
     - sign-off ``power`` and ``ir``, the early IR estimate
   * - 9
     - The locked cell ceiling (100,000) is twice the planned 50,000.
     - medium
     - None. The ceiling allows for synthesis settings. The planned size stays 50,000, and the dictionary depth is chosen to come nearest it.
     - first synthesis, cells by unit
   * - 10
     - The budget took an SLVT clock-to-output. RVT ``SDFHx1`` gives 91 to 118 ps at SS, and an SLVT flop at a macro leaves no hold margin.
     - low
     - Budget taken at about 100 ps and 25 RVT levels. Registers that drive the macro stay RVT.
     - placed timing at SS, hold at FF, SLVT share
   * - 11
     - The macro's pins lie on its 33.6 um long edge, not a short one.
     - low
     - Macros stand upright with their pin edges facing a shared channel.
     - floorplan check
   * - 12
     - The latency count through the rebuilt-read buffer is 10 cycles, not 12.
     - low
     - Count corrected, no cut-through past the buffer, two cycles of margin kept.
     - ``latency`` (``read_latency_cycles``)
   * - 13
     - Throughput over a whole run includes the pipeline fill.
     - low
     - Defined as the steady-state interval between line starts over at least 64 lines after the pipeline fills.
     - ``workload``, ``raw``
   * - 14
     - Lines that barely shrink never measure four-beat raw lines.
     - low
     - A sustained raw-line run gives its own figures.
     - ``raw``
   * - 15
     - A frame that arrives just after ``rrst_n`` is released is lost, because the ring has no ready.
     - low
     - The interface specification gives the number of lost cycles.
     - ``rreset`` (frames sampled at each edge around the assertion and the release of ``rrst_n``)
   * - 16
     - The macro's clock pins are named ``rclk`` and ``wclk``, so a script that finds the ring clock by pin name also finds the macros.
     - low
     - Scripts find the ring clock as a port, never as a pin by name.
     - floorplan and constraint checks in CI
   * - 17
     - A BIST start after the first beats of a host or memory line drops ready, so the line never completes, the lane never drains and BIST never starts.
     - high
     - After a start the lane still takes the rest of a line that has begun, and only then waits for the drain.
     - ``bist_traffic`` (a start after each beat position on ``hw_`` and ``mr_``)
   * - 18
     - An ``mclk`` reset in mid-line leaves the host offering the rest of the line, which the lane then takes as a new line, shifting every later line.
     - high
     - ``mrst_n`` aborts the partial line on all four streams, and the neighbours' stream logic receives the same reset and starts again at beat 0.
     - ``mreset`` (a reset after each beat position on every stream)

Speed grade DDR5-7200
---------------------

The plan's speed-grade section was reviewed once, against the requirements, the plan, both limits files and the
release 1.0.1 records, working through budgets, limits and mode changes. The plan and the 900 MHz limits were fixed as
below before layout work. The covering runs are named in the runs folder.

.. list-table:: Speed-grade findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One set of constraints and one design description can't pass both sign-offs. At 1.25 ns the 900 MHz sdc check
       fails, at 1.111 ns the 800 MHz port budgets fail, and in both the bench runs ``mclk`` at 1.25 ns, so power and IR
       are never measured at 900 MHz (the power check fails when the main clock is more than 1% slower than the
       constraints').
     - medium
     - Each configuration gives its own ``mclk_period``, which the same constraint files read, and has its own design
       description with that period, so the workload runs at the grade's clock. Each keeps its own record rows and
       timing views.
     - both sign-off runs on one GDS, with sdc, power and ir at each grade (``r17-900-rvt-flops``,
       ``r18-release-1.1``); ``make bench-900`` in CI
   * - S2
     - Port budgets scaled as shares of the period (555.6, 533.3, 422.2 and 444.4 ps) take 7 to 11 ps plus wire delay
       from the top, whose clock-to-output, setup, uncertainty and wires don't shrink with the clock.
     - medium
     - The 900 MHz limits keep the absolute budgets (625, 600, 475 and 500 ps), and the lane takes the 139 ps from the
       inside of its port paths.
     - sdc check and port paths at SS under ``lce_900``: the worst 900 MHz path is ``hr_ready`` into the read egress
       (``r17-900-rvt-flops``)
   * - S3
     - SLVT scan flip-flops in the matcher are 11 to 14 ps faster from clock to output at FF, so the +9.4 ps FF hold
       path from ``grp_words[60]`` to ``grp_words[91]`` goes to about -2 to -10 ps.
     - low
     - SLVT only on combinational cells of the loops. Flip-flops stay RVT, also in timing repair, whose threshold swap
       had put 257 flip-flops on SLVT in the first layout at 1.111 ns (``r16-900-first``). Hold repair runs after the
       last swap, and FF hold is signed off in both modes under both configurations.
     - hold at FF in both sign-off runs (``r17-900-rvt-flops``, ``r18-release-1.1``)
   * - S4
     - The constraints bound the crossings, scan and reset ports by 1,250 ps, which the integration notes call one
       ``mclk`` period; at 1.111 ns that is 1.125 periods, and no limit catches it.
     - low
     - Every one-period bound is derived from the period variable.
     - the 900 MHz SDC views, whose ``set_max_delay`` bounds read 1111, against the integration notes
       (``r18-release-1.1``)

No architecture change was made for the grade, so none was reviewed: the parser's position loop and the rebuild
chain closed at 1.111 ns with SLVT and sizing alone.

Line counters by functional ECO
-------------------------------

The plan's section on the line counters and their ECO was reviewed once, against the requirements, the plan and the
release 1.1 sources and records, working through ordinary operation, resets, mode changes and the budgets. The plan was
fixed as below. Bench tests are named by the label that the bench prints as each starts, and the run that holds them.

.. list-table:: Line counter findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ``rclk`` tree has about 71 sinks. 32 new flip-flops on its existing leaves add about 17 fF of clock pin load,
       and a BUFx4 leaf at FF slows by about 0.7 ps per fF, so the leaf that clocks the ring's input registers arrives
       about 12 ps later and the +8.1 ps FF hold on ``ring_in[0]`` goes to about -3.5 ps. The shift-mode path from
       ``u_regs.req`` into its synchronizer, repaired only to the flow's 10 ps, loses the same.
     - high
     - The new ``rclk`` flip-flops get a leaf buffer of their own, sized to arrive with its siblings, and the new
       ``mclk`` flip-flops three new leaves; all four are named under ``except``. The ECO runs the release flow's
       shift-mode hold repair of the crossings.
     - FF hold on ``ring_in``, on ``req`` into its synchronizer and on every touched leaf, before and after, in both
       sign-offs (``r19-release-1.2``)
   * - E2
     - The chain check fails when chains differ by more than one flip-flop. The 32 ``rclk`` flip-flops can only join
       chain 7 after its lockup latch, so with the 77 new ``mclk`` ones spread over chains 0 to 6, chain 7 ends 22 to
       23 flip-flops longer.
     - high
     - Chain 7 hands flip-flops from its ``mclk`` end to chains 0 to 6, so that every chain grows alike. Only scan
       connections change, and the lockup latch stays at the clock boundary.
     - the floorplan check's chain lengths on the ECO layout and the scan shift simulation of its netlist
       (``r19-release-1.2``)
   * - E3
     - The plan said that a read returns both counters from one ``mclk`` edge, but each register is a separate ring
       frame. With the loop capturing every 6 ``rclk`` cycles, two back-to-back reads straddle a capture in 2 of 6
       phases, so the two counters come from copies 48 ns apart.
     - medium
     - The claim is dropped. Each register's value comes from one copy, and two reads may come from different copies.
     - the interface's register section; ``counts_traffic`` in run ``backpressure``
   * - E4
     - ``mrst_n`` may be four ``mclk`` cycles long, under one ``rclk`` period. If it falls while the request is high,
       ``rclk`` still sees the request and captures while the snapshot reloads at the first ``mclk`` edge after the
       reset, so the holding registers take a mix of old and new bits that the counter never held. Release 1.1's BIST
       status has the same exposure. After ``rrst_n`` is held low for 10 us, the first capture returns a snapshot from
       before the reset.
     - medium
     - After its reset the ``mclk`` side keeps the request low and the snapshot unchanged for 40 cycles, until ``rclk``
       must have seen the request low and the acknowledge has fallen. An assertion checks that no snapshot bit changes
       while ``rclk`` can capture, and the crossing's reason says so. The specification states which stale copy a read
       returns after each reset and from when the lag bound holds.
     - ``counts_mreset`` in run ``mreset`` and ``counts_rreset`` in run ``rreset`` (each reset alone in mid-traffic and
       in mid-copy, and a read in the first ``rclk`` cycle after the reset ends), with the assertion in every run
   * - E5
     - The ECO's start is accepted by the SHA-256 of release 1.1's final DEF, but no committed file holds that value,
       so a rebuild with another thread count or tool version would pass the record check's 2% window, and the frozen
       check would hold the ECO to a layout that was never released.
     - medium
     - The digests of release 1.1's final DEF and GDS are in the ECO's run record, and the start stage stops when the
       rebuilt files differ.
     - the start stage, and ``make eco-start-fails``, which sees it reject a DEF with one line added, in the ECO build
       (``r19-release-1.2``)

Spare cells
-----------

The plan's section on spare cells was reviewed once, against the requirements, the plan and the sign-off command's
help, working through ordinary operation, mode changes, the later metal-only fix and the budgets. The plan was fixed as
below. The runs that cover each row are named; the rows that a later fix must show are covered only when that fix is
made.

.. list-table:: Spare cell findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - On a bare 20 um grid a grid square's centre is already 20 um from its nodes, and the macro pairs' channels,
       about 50 um apart, fall between grid columns: a data register at mid-height in a channel is 24 to 29 um from the
       nearest cluster, and the port registers above the macros farther.
     - medium
     - Clusters are placed for coverage within 25 um: a grid of about 20 um over the open area, one cluster in the port
       band above each macro pair and one at mid-height in each pair's channel, and more wherever a register is beyond
       the bound. Releases 1.3 to 1.6 have 53 clusters: 42 grid points, 8 for the macro pairs and 3 added for coverage.
     - the spare check's distance figure on the final layout, and its failing case with the clusters round one
       register taken out (``make spare-check``, ``r21-release-1.3`` to ``r24-release-1.6``)
   * - P2
     - A fix that uses a spare flip-flop as a register would leave it off every chain, against full scan in eight
       chains; plain spare flip-flops can't be stitched later.
     - medium
     - Spare flip-flops are the function's scan flip-flop type (``SDFHx1``), every input tied. A fix that uses one
       stitches it in metal into a chain of its own clock, keeps the chains within one flip-flop and runs the shift
       simulation again. Unused spares stay off the chains and out of the chain checks, which read the list of used
       spares.
     - the chain checks on release 1.3 (``make check-floorplan``, ``make scan-shift`` and ``make scan-shift-fails`` on
       the final layout), the chain trace's failing case with a spare flip-flop listed as used (``make spare-check``);
       the chain check and the shift simulation of each later fix
   * - P3
     - All-RVT drive-1 and drive-2 spares can't make a fix in the paths that closed at 900 MHz with SLVT and sizing: one
       RVT level and the detour to a cluster cost about 40 to 70 ps, and a metal-only fix can't resize or swap a cell.
     - medium
     - The clusters over the matcher, the parser and the rebuild also hold two SLVT inverters at drive 3, two SLVT
       NAND2 at drive 2 and one SLVT AOI22. A fix is metal-only only if it times at both grades with the spares' real
       positions.
     - the spare check's count by threshold voltage and cluster (``r21-release-1.3``); both sign-offs of each later fix
   * - P4
     - The spare script holds every spare to tied inputs and an unconnected output, so it fails on the first fix that
       uses one.
     - low
     - It reads a committed list of used spares (``eco/spares_used.txt``, empty in releases 1.3 to 1.6) and judges only the
       others; a spare on the list counts as a cell and a register of the function.
     - the spare check on releases 1.3 to 1.6 (``r21-release-1.3`` to ``r24-release-1.6``) and on each later fix
   * - P5
     - Nothing ties a later metal-only fix to the base layers that were handed off: a rebuild with a changed tool could
       place release 1.3 differently and the fix's frozen check would still pass against it.
     - medium
     - Each release's run record commits the SHA-256 of its final DEF and GDS, and every later fix's start stage stops
       unless the rebuild matches. Release 1.3's own start checked the value that run ``r20-release-1.2.1`` gives;
       releases 1.4, 1.5 and 1.6 are new layouts, whose digests runs ``r22-release-1.4``, ``r23-release-1.5`` and
       ``r24-release-1.6`` give.
     - the start stage of release 1.3 and ``make spare-start-fails``, which sees it reject a DEF with one cell moved by
       a site, at release 1.3's commit (``r21-release-1.3``); the start stage of each later fix

Ingress without stage entries (release 1.5)
-------------------------------------------

The change of release 1.5, which leaves each ingress with its input register and one head register, was reviewed once,
against the requirements and the plan, working beat by beat through ready falling on a beat in flight, lines of one to
four beats back to back, a buffer filling to 32 lines, the last free slot, a BIST start and each reset alone with an
access in the first cycle after it, and recomputing the read latency, the line rate and the utilization. No fault was
found in those. The plan was fixed as below.

.. list-table:: Ingress findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The section on later metal-only fixes held every fix to release 1.4's digests and base layers. Release 1.5 is
       laid out anew, so the first fix's start stage would stop, and a fix drawn on release 1.4's base would keep the
       596 flip-flops that release 1.5 removes.
     - medium
     - Release 1.5's layout is the base of later metal-only fixes. Its run record gives the digests of its final DEF
       and GDS and its spare counts, and the plan's section names that record.
     - ``r23-release-1.5``; the start stage of each later fix
   * - I2
     - The plan gave no figure for the lines that a direction takes with its output stalled, and by its rules a
       direction holds 64: with every line raw and four beats long, both buffers fill and a 65th line has no place.
     - medium
     - No change to the design. An egress frees a line's slot once it has read the line's last beat, and its output
       register and three-beat stage take a whole line, so the 65th line waits there. A copy of the bench's fill with
       its first round made all raw, run outside the bench, held 65 lines in each direction. The plan's section "Line
       buffers" now gives the figure and the place, and the interface says "behind its output port".
     - ``backpressure`` (``mixed_fill``, exactly 65 lines held in each direction in rounds 0 to 6)
   * - I3
     - "The one taken in this cycle" could be read as the port's next transfer. That count takes the port twice and
       leaves out the input register: with 31 slots reserved and a one-beat line in the input register, ready would
       rise and the next line would be written into a slot still in use.
     - low
     - The section "Line buffers" names the three places of a first beat without a slot: the head register, the input
       register and the port's transfer at the edge that ends the cycle.
     - ``backpressure`` (``last_slot_write``, ``last_slot_read``) and the RTL assertion that a first beat never waits at
       the head
