r03-bench: the testbench on the RTL
===================================

The self-checking testbench ran on the RTL of commit ``b68c12b``, with the sweep around the assertion of ``rrst_n``
added afterwards, through sign-off's lock, design, bench, coverage and
mutant checks. Every run checks each ``mw_`` line against the reference model's ``compress_line`` of the host line, and
each ``hr_`` line (tag, four beats, poison on each beat, data on unpoisoned beats) against ``rebuild_line`` of the
memory line. Every run also checks that an offered beat is held until taken, that no output is unknown after reset, and
that the readies are low during a reset and until the register copy arrives.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it drives
     - Result
   * - ``workload``
     - 540 lines each way at full rate at once, codes of 300 to 384 bits, readies always high
     - ``write_cycles_per_line`` 4.000, ``read_cycles_per_line`` 4.000
   * - ``raw``
     - 160 incompressible host lines and 160 raw memory lines
     - ``raw_write_cycles_per_line`` 4.000, ``raw_read_cycles_per_line`` 4.000
   * - ``latency``
     - single read lines of one to three beats, group 1 across three beats, 384 bits
     - ``read_latency_cycles`` 10
   * - ``codes``
     - every code class, in-group and previous-group matches, lowest index, the depth-8 eviction lines, short host lines,
       ``packed_limit`` 0 to 3 written over the ring
     - pass
   * - ``errors``
     - each decode error in the first and the last group, a clean line after each, 48 damaged lines
     - pass
   * - ``mreset``
     - 16 ``mrst_n`` pulses, each landing on a known beat of ``hw_`` and ``mr_`` (every position 0 to 3), a beat offered
       in the first cycle after each reset, CTRL kept
     - pass, readies back 7 to 37 cycles after release
   * - ``rreset``
     - ``rrst_n`` during traffic, registers back to defaults, ring frames sampled at each edge from 3 before to 4 after
       the release and from 3 before to 3 after the assertion
     - pass, a frame sampled at the first edge after release is lost and the next is answered; a frame sampled at the
       first edge that sees the reset leaves as its header alone
   * - ``ring``
     - reads and writes, hop counts 1, 5 and 63, done frames, unknown address, back-to-back frames
     - pass
   * - ``bist_traffic``
     - a BIST request while a line is held after each of its beats, on ``hw_`` and ``mr_``, then six requests during
       mixed traffic
     - pass, every held line completed and delivered
   * - ``march``
     - March C- from the ring on an idle lane, a second request while busy
     - pass, status 0x0002 (done, no fail)
   * - ``backpressure``
     - 20% input gaps, random readies, a 400-cycle stall of both outputs, 75% gaps inside lines
     - pass

The eleven runs take 0.5 s of simulation together. Lines and branches are covered to 100% (1,126 lines, 430 branches).

Mutants
-------

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - Before the better tests
     - After
     - Bar
   * - 30 over all modules
     - 27
     - 28
     - 26
   * - 20 in control logic
     - 18
     - 18
     - 14

The ring node's ``header_sent`` reset survived the first bench and is caught by the sweep of frames around the release
of ``rrst_n``. Four mutants survive, because no port can show them within the specification:

- the rebuild stage's slot compare inverted for entry 15, which is valid only after 16 pushes, when no word follows,
- the packer's first-beat flag of its second emit slot when ``line_beat`` is 3, which only a raw line's last group
  reaches, and that group emits one beat,
- the register copy of the BIST fail bit, which the bench can't make 1 because it can't inject a macro fault,
- the rebuild stage's push pointer updated while no group is valid, which repeats group 0's own state.

Depth 8
-------

``make bench-depth8`` runs a copy of the bench with the lane and the model both at depth 8 (workload, raw, latency,
codes, errors, backpressure, mreset): all seven pass. A copy with the model left at 16 against the lane at 8 fails
workload, codes and errors with 30, 30 and 27 errors, so the target does see the depth.
