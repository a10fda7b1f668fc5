Cattolica-LCE lane plan
=======================

Cattolica-LCE is one compression lane of a CXL memory-expansion controller. Eight such lanes sit behind a x16 CXL
port. Each lane compresses 64-byte write lines on their way to DDR5 and rebuilds compressed read lines on their way
back to the host. Both directions run at once, each at one line every four ``mclk`` cycles. The lane is built in ASAP7
at 800 MHz with about 50,000 standard cells and eight 128x64 1R1W SRAM macros, and is signed off as one flat block. The
same layout also serves the DDR5-7200 speed grade at 900 MHz (section "Speed grade DDR5-7200").

This document is the specification. What you see at the ports and registers is given in "Cattolica-LCE interface",
and the outcome of the plan's review in "Cattolica-LCE design review".

Data flow
---------

The write direction takes a line of four 128-bit beats from the host, writes it into the uncompressed-write buffer,
compresses it four words a cycle, and writes either its packed beats or its four raw beats into the packed-write
buffer, from which the memory side takes it::

   hw_ -> wr_ingress -> u_uwb -> cmp_match -> cmp_size -> packer -> u_pwb -> wr_egress -> mw_

The read direction takes a compressed line of one to four beats from memory, writes it into the compressed-read
buffer, parses and rebuilds it four words a cycle, and writes the four rebuilt beats into the rebuilt-read buffer, from
which the host side takes it::

   mr_ -> rd_ingress -> u_crb -> dcp_parse -> dcp_rebuild -> u_rrb -> rd_egress -> hr_

Lines leave each direction in the order in which they arrived. The two directions share only the register ring, the
memory BIST and the clocks.

Line and code format
--------------------

A line is 16 words of 32 bits. Beat ``b`` of any 128-bit stream holds words ``4b`` to ``4b+3``, with word ``4b+i`` in
bits ``32i+31:32i``. Group ``g`` is the four words of beat ``g`` of the uncompressed line.

The code layout follows the class-prefixed code words of the reference document (Brorsson and Collin, "Adaptive and
Flexible Dictionary Code Compression for Embedded Applications", section 4.2): the leading bits of a code give its
length, and its fields follow. The alignment rule of the same document (section 4.1) is applied at line granularity,
so every compressed line is padded with zeros to a whole beat.

Codes are packed from bit 0 of beat 0 upward. Line bit ``n`` is bit ``n mod 128`` of beat ``n / 128``. A code of length
``L`` placed at offset ``p`` occupies line bits ``p`` to ``p+L-1``. Its bit string ``c[0..L-1]`` is stored with ``c[k]``
at line bit ``p+k``. The prefix is written first, so the prefix ``10`` means ``c[0] = 1`` and ``c[1] = 0``. The fields
follow the prefix in the order given below, each least significant bit first.

.. table:: Code table

   ========  ======================================  ========  ===========================  ======
   Type      Code                                    Prefix    Fields after the prefix      Bits
   ========  ======================================  ========  ===========================  ======
   0         zero (zzzz)                             ``00``    none                         2
   1         zero except the low byte (zzzx)         ``1101``  ``w[7:0]``                   12
   2         full match (mmmm)                       ``10``    index                        6
   3         upper three bytes matched (mmmx)        ``1110``  index, ``w[7:0]``            16
   4         upper two bytes matched (mmxx)          ``1100``  index, ``w[15:0]``           24
   5         unmatched (xxxx)                        ``01``    ``w[31:0]``                  34
   none      reserved                                ``1111``  none (decode error)          4
   ========  ======================================  ========  ===========================  ======

The index field is 4 bits at every dictionary depth, so every code length is even and the parser only looks at even
offsets. The type numbers are the internal encoding between the compressor's units.

Dictionary rules
~~~~~~~~~~~~~~~~

Each line starts with an empty dictionary of ``DEPTH`` entries. ``DEPTH`` is a parameter of the top between 8 and 16.
Words are coded in order, word 0 first, as if one at a time.

#. A word takes the shortest code that applies, tried in this order: zero (the word is 0), full match (it equals a valid
   entry), zzzx (bits 31:8 are 0), mmmx (bits 31:8 equal those of a valid entry), mmxx (bits 31:16 equal those of a
   valid entry), and unmatched.
#. A match takes the lowest index among the valid entries that give it.
#. Words coded unmatched, mmxx or mmmx are pushed into the dictionary. Zero, zzzx and full-match words are not.
#. The ``k``-th push of a line (``k`` from 0) goes to entry ``k mod DEPTH`` and replaces what was there. An entry is valid
   once it has been written in the current line. At depth 16 a line never wraps. At a lower depth a word sees only the
   current content of each entry, so it must not match an entry that an earlier word of its own group has just
   overwritten.

The line's length is the sum of its 16 code lengths, between 8 and 544 bits. Its packed size is that length rounded up
to whole beats. ``packed_limit`` is a field of the CTRL register with the default 2. For the values 0 to 2 the line is
stored raw, as its four original beats, when its packed size is more than ``packed_limit + 1`` beats, so by default a
line is raw when its codes need more than 384 bits. The value 3 stores every line raw. On the memory side ``beats`` is the
line's length in beats minus one, so ``mw_beats = 3`` always means a raw line.

Decoding and errors
~~~~~~~~~~~~~~~~~~~

The decompressor parses the 16 codes from bit 0 and keeps the same dictionary. It reports three errors, and each one
poisons the line from the group in which it is found:

#. a reserved prefix, whose length is taken as 4 so that parsing goes on,
#. an index that is not below the number of valid entries, that is ``min(pushes so far in the line, DEPTH)`` (at depth 8
   an index with bit 3 set is therefore always an error),
#. a code that ends past bit ``128 * (beats + 1)`` of the line, where ``beats`` is taken from the line's first beat.

Padding after the 16th code is not checked. A memory line with ``beats = 3`` is raw: its four beats are the line and it
is never poisoned. A rebuilt beat is poisoned when any group up to and including its own had an error, so the last beat
carries every error of the line. The data of a poisoned beat is not specified.

The compressor and the decompressor follow the same rules bit for bit. The reference model, the package
``lce_model_pkg``, implements them as two functions, ``compress_line`` and ``rebuild_line``, and is checked against
hand-worked cases.

Units
-----

.. table:: Units

   ====================  ===========================================================================  ==============
   Unit                  Function                                                                     Rate
   ====================  ===========================================================================  ==============
   ``u_wr_ingress``      ``hw_`` port, two-beat input stage, writes the uncompressed-write buffer     1 beat/cycle
   ``u_cmp_match``       four words a cycle against the dictionary and earlier words of the group     1 group/cycle
   ``u_cmp_size``        line length, raw decision, four-group line delay                             1 group/cycle
   ``u_packer``          merges four codes a cycle into beats, pads the line, or passes raw beats     1 beat/cycle
   ``u_wr_egress``       ``mw_`` port from the packed-write buffer                                    1 beat/cycle
   ``u_rd_ingress``      ``mr_`` port, two-beat input stage, writes the compressed-read buffer        1 beat/cycle
   ``u_dcp_parse``       three-beat window and two-beat prefetch, four code positions a cycle         4 codes/cycle
   ``u_dcp_rebuild``     decodes fields, rebuilds four words a cycle with the dictionary              1 beat/cycle
   ``u_rd_egress``       ``hr_`` port from the rebuilt-read buffer                                    1 beat/cycle
   ``u_tracker``         slot pointers, reservations and line descriptors of the four buffers
   ``u_uwb`` and others  two macros side by side, the BIST multiplexer and compare
   ``u_ring_node``       register ring node on ``rclk``
   ``u_regs``            registers on ``rclk`` and their request/acknowledge crossing to ``mclk``
   ``u_bist``            March C- over all eight macros, started from the ring
   ====================  ===========================================================================  ==============

Each unit is an instance of the module of its name with ``lce_`` in place of ``u_`` (``u_cmp_match`` is an
``lce_cmp_match``), with three exceptions. Both ingress units are instances of ``lce_ingress`` and both egress units
of ``lce_egress``, because each pair does the same work on a different stream, and the buffers are ``lce_line_buffer``.
The macro, the clock gate and the synchronizer sit behind the wrappers ``lce_ram_128x64``, ``lce_clock_gate`` and
``lce_sync``.

Line buffers
~~~~~~~~~~~~

The four buffers are ``u_uwb`` (uncompressed writes), ``u_pwb`` (packed writes), ``u_crb`` (compressed reads) and
``u_rrb`` (rebuilt reads). Each is built from two ``fakeregfile_128x64`` macros, ``u_ram_lo`` for bits 63:0 and
``u_ram_hi`` for bits 127:64, and holds 32 line slots of four beats at address ``slot * 4 + beat``. Each buffer takes
one write and one read every cycle. A read address is sampled at the clock edge and the data is valid through the next
cycle.

The tracker keeps, for each buffer, a write pointer, a read pointer, a count of reserved slots and the descriptor of
every line (tag and beats, and a poison bit for each beat in the rebuilt-read buffer). A producer reserves a slot before
it writes the line's first beat, so a line that has started is never stalled for space. A consumer may read a beat in
the cycle after it was written, so lines pass through the compressed-read and rebuilt-read buffers without waiting for
their last beat.

At full rate every buffer port is busy, so no line may be read twice. For this reason the write direction decides raw
or packed before the first packed beat is written. ``lce_cmp_size`` holds the line's four groups (512 bits of words and
112 bits of code types and indexes, 624 bits in all) until the line's length is known, and the packer then writes either
the packed beats or the raw beats, never both.

Compressor
~~~~~~~~~~

The matcher starts a line when the whole line is in the uncompressed-write buffer and a slot of the packed-write buffer
can be reserved, and then reads one beat a cycle with no stall inside the line. Beats past a short host line's ``beats``
are not read and count as zero words.

The dictionary is kept as the line's earlier words rather than as a table. A word is pushed exactly when it is not in
the zero class and equals no earlier word of the line, because an equal earlier word was either pushed itself or left
out for the same reason. The push decisions of a group therefore do not depend on one another, and the entry index of a
pushed word is the count of pushed words before it. This keeps the loop from one group to the next down to a prefix
count, and it meets both hazards of the matcher: a word that matches an entry pushed by an earlier word of its own
group, and a word that matches an entry pushed by the previous group one cycle earlier.

Decompressor
~~~~~~~~~~~~

The decoder's stream position is the critical loop. It must advance by four codes every cycle. The parser decodes the
length class at every even offset of its window (193 offsets) in parallel, and holds the group's start position
one-hot. One code step is then a jump table, a shift and OR of the one-hot position by the length found at each
offset, two or three gate levels deep and without an adder. Four steps in series give the next group's position in
about 780 ps at the slow corner, so the composed two-step table of the first plan was not needed. The position stage
registers the group's 136 bits, shifted to its position, with the offsets of its codes, and the fields are extracted in
the next stage.

The window holds three beats of the current line and a two-beat prefetch of the next line. A code of group 1 can span
three beats (bits 126 to 261), and the next line's first group must be in a register while the current line's last group
is still being extracted, so a smaller window would lose cycles at every line change.

The rebuild stage resolves, inside one group, words that take their upper bytes from an entry pushed by an earlier word
of the same group. That chain is four 4:1 selects on each byte lane. A code may also name an entry pushed by the previous
group, so the dictionary is written at the same edge at which the next group reads it, and no bypass is needed.

Clocks and resets
-----------------

.. table:: Clocks

   ========  =========  ===========================================================================
   Clock     Period     Use
   ========  =========  ===========================================================================
   ``mclk``  1.25 ns    the whole datapath, the buffers and BIST; the DDR5-6400 controller clock;
                        1.111 ns in the DDR5-7200 grade
   ``rclk``  8 ns       the register ring and the registers, asynchronous to ``mclk``
   ========  =========  ===========================================================================

``mclk`` is the memory controller's own clock (the DRAM clock over four), so there is no crossing to memory. In scan
shift both clocks run at 10 ns from one source, in phase. The ``rclk`` tree is therefore delayed to the insertion delay
of the ``mclk`` tree, and hold on the paths between the two domains is repaired as scan shift times it, because the
functional constraints check no hold between them.

Each domain has its own reset, ``mrst_n`` for ``mclk`` and ``rrst_n`` for ``rclk``. Each is synchronized to its clock
by two flops, and every flip-flop uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
The ring's registers reach ``mclk`` through a four-phase request/acknowledge loop that runs all the time. The ``mclk``
side raises a request, the ``rclk`` side captures the registers into a holding register and acknowledges, and the
``mclk`` side loads its copy from the holding register. The loop starts from "wait for acknowledge low" after either
reset, so it restarts cleanly.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``lce_clock_gate``, test enable on ``scan_en``) stop the matcher, the packer,
the parser, the rebuild stage and BIST when they are idle. The synchronized reset is ORed into every gate's enable,
because gated registers with a synchronous reset would otherwise never see a reset edge at power-up.

Timing budget
-------------

The slow corner is SS, 0.63 V and 100 C with 5% on-chip variation. Hold is also checked at the fast corner. Of the
1,250 ps period, 35 ps go to setup uncertainty, about 100 ps to the clock-to-output of an RVT scan flip-flop
(``SDFHx1`` gives 91 to 118 ps at SS) and about 25 ps to setup. With the 5% late derate on the rest, about 1.0 ns of
logic and wire remains, or roughly 25 RVT gate levels. Cells are RVT by default. SLVT cells, at most 25% of all cells,
go to the critical loops (parser position, matcher and rebuild chain). The registers that drive the macros stay RVT,
because an SLVT flip-flop leaves almost no hold margin at the fast corner.

.. table:: Port budgets

   ==============================  ========  ===================================
   Ports                           Outside   Inside, before uncertainty
   ==============================  ========  ===================================
   ``hw_``, ``hr_`` inputs         625 ps    625 ps
   ``hw_``, ``hr_`` outputs        600 ps    650 ps
   ``mr_``, ``mw_`` inputs         475 ps    775 ps
   ``mr_``, ``mw_`` outputs        500 ps    750 ps
   ``ring_`` (``rclk``)            3.2 ns    4.8 ns
   every port in scan shift        4.0 ns    6.0 ns
   ==============================  ========  ===================================

Every input goes straight to a flip-flop and every output comes straight from one, with only buffers between. The only
exception is an outbound stream's incoming ready (``hr_ready``, ``mw_ready``), which also drives the hold enable of that
stream's own output flip-flops, because a beat must be able to leave every cycle.

The macro has only a typical Liberty view. It is timed with a 10% derate at every corner, so figures that rest on it are
estimates. Its clock-to-output is 218 ps and its setup and hold are 50 ps. The macros are clocked about 40 ps ahead of
the registers that drive them, which meets their hold without delay chains.

Speed grade DDR5-7200
~~~~~~~~~~~~~~~~~~~~~

The controller's DDR5-7200 bin runs ``mclk`` at 900 MHz, 1.111 ns, the DRAM clock over four. ``rclk``, scan shift,
uncertainty, derates and corners are unchanged, and so are the outline, bumps, grid, pin order, macro placement and
cycle counts (one line per four cycles in each direction, read latency at most 12 cycles). One layout serves both
grades. Synthesis and layout close it at 1.111 ns, and sign-off judges the same GDS twice: ``signoff/lce.toml`` with
the 800 MHz limits and ``signoff/lce_900.toml`` with the 900 MHz limits.

The grade is a value of each configuration. Each gives its period as ``mclk_period``, sign-off hands it to the
constraints as ``LCE_MCLK_PERIOD``, and ``constraints/lce_func.sdc`` creates ``mclk`` from it. Every bound of one
``mclk`` period is derived from the same value: the crossings, and the scan and reset ports in functional mode, read
1,250 ps in the 800 MHz grade and 1,111 ps in the faster one. The shift constraints do not depend on it. The 900 MHz
design description is written from ``design.json`` with its own period, so that the bench's workload and the power
and IR checks run at 900 MHz.

The port budgets outside stay as at 800 MHz, because the top's flip-flop delay, setup, uncertainty and wires do not
shrink with the clock. The lane takes the whole 139 ps from the inside of its port paths:

.. table:: Port budgets at 900 MHz

   ==============================  ========  ===================================
   Ports                           Outside   Inside, before uncertainty
   ==============================  ========  ===================================
   ``hw_``, ``hr_`` inputs         625 ps    486 ps
   ``hw_``, ``hr_`` outputs        600 ps    511 ps
   ``mr_``, ``mw_`` inputs         475 ps    636 ps
   ``mr_``, ``mw_`` outputs        500 ps    611 ps
   ==============================  ========  ===================================

The release 1.0.1 layout, timed with the 900 MHz constraints at SS, gives the gap that the grade must close (run
``r15-900-baseline``). Every endpoint with less than 139 ps of setup slack at 800 MHz misses at 900 MHz:

.. table:: Setup endpoints that miss at 900 MHz on the release 1.0.1 layout, functional mode, SS

   ======================  =========  ===========  ==========  ===============================================
   Unit                    Endpoints  Worst slack  Port paths  Paths
   ======================  =========  ===========  ==========  ===============================================
   Parser                  17         -53.8 ps     0           ``window`` to ``position``, ``stage_relative``
                                                               and ``stage_overrun``
   Rebuild stage           148        -43.2 ps     0           ``dg_codes`` to ``dictionary`` (145) and
                                                               ``rrb_wr_data`` (3)
   Every other unit        0                       0
   ======================  =========  ===========  ==========  ===============================================

The 165 endpoints miss by 2,894 ps in all, of 20,328 timed. Scan shift loses nothing. No failing path starts or ends
at a port; the closest port paths are ``hr_ready`` into the read egress's output flip-flops (145 endpoints at +8.9 ps),
which sit on the hold enable that lets a beat leave every cycle.

The means, in order, for each group:

- Parser position loop (``window`` to ``position``). SLVT on the loop's combinational cells, then sizing, then
  placement around the window registers. The RTL changes only if a report shows that these can't close it; the loop
  must still advance by four codes a cycle.
- Rebuild chain (``dg_codes`` to ``dictionary``). The same: SLVT on the four 4:1 selects of each byte lane. A code may
  still name an entry written by the previous group, so the dictionary stays written at the edge at which the next
  group reads it.
- Port paths (``hr_ready`` to the read egress's output flip-flops). Sizing and SLVT on the enable's fan-out; the
  budget outside does not move.

Flip-flops and latches stay RVT. An SLVT scan flip-flop is 11 to 14 ps faster from clock to output at FF, more than the
thinnest hold margin, so the flow's don't-use list bars SLVT sequential cells from timing repair too. Hold repair runs
after the last swap: the global-route repair mends setup and then hold in one call, and no stage swaps cells after it.

The first layout at 1.111 ns used only the first means and closed: synthesis aimed at 92% of the shorter period put
4,139 cells on SLVT (8.6%), 2,594 of them in the parser and 694 in the rebuild stage, and layout met 900 MHz at every
corner with 38.5 ps of setup slack at SS (runs ``r16-900-first`` and ``r17-900-rvt-flops``). The parser's position
loop and the rebuild chain are unchanged in the RTL, so no architecture change was reviewed.

Read latency
~~~~~~~~~~~~

The read latency is counted from the edge that accepts the first ``mr_`` beat to the edge after which the first ``hr_``
beat is offered. It must be at most 12 cycles without contention. The first group of codes may need the first two beats.

.. table:: Read latency count

   ======  ==========================================================
   Edge    Event
   ======  ==========================================================
   1       first ``mr_`` beat in the input register
   2 to 4  compressed-read buffer write and read, beat 1 in the window
   5       positions of group 0
   6       fields of group 0
   7       words of group 0 rebuilt
   8       rebuilt-read buffer write
   9       rebuilt-read buffer read
   10      ``hr_`` output register
   ======  ==========================================================

Throughput
~~~~~~~~~~

A throughput figure is the steady-state interval between the starts of successive lines at the output port, measured
over at least 64 lines after the pipeline has filled. The target is 4.0 cycles a line in each direction at once, on
lines that barely shrink and on raw lines.

Size and floorplan
------------------

The planned size is 50,000 standard cells. At about 0.14 um\ :sup:`2` a cell, that is 7,000 um\ :sup:`2`, and the eight
macros add 8 x 8.36 um x 33.6 um = 2,247 um\ :sup:`2`. At 48% utilization the core needs about 19,300 um\ :sup:`2`,
which set the trial outline at 200 um by 100 um.

The RTL is frozen, and from freeze on an RTL change needs a reason from a report, a review or a failing test. The
outline was fixed at freeze from the synthesized netlist, as the table shows. The die is 197.64 um by 98.82 um,
twice as wide as tall, and the core lies 1.08 um (four rows) inside it on every side, so that it spans a whole number
of rows and placement sites. Scan flip-flops, the clock tree and timing repair come after synthesis and raise the
utilization of the routed design by about six points.

.. table:: Utilization at RTL freeze

   =======================================  ==================
   Item                                     Area (um\ :sup:`2`)
   =======================================  ==================
   Standard cells (48,441, synthesized)     6,715.4
   Macros (8)                               2,247.2
   Tap cells (3,733)                        108.9
   Sum                                      9,071.4
   Core, 195.48 um x 96.66 um               18,895.1
   Utilization                              48.0%
   =======================================  ==================

All four data buses leave by the north edge, west to east in the data spine's order: host write in, host read out,
memory read in and memory write out. That is 593 pins on 197.64 um, 0.32 um apart, so they alternate between M5
(pitch 0.048 um) and M7 (pitch 0.064 um). Inside a group the handshake pins come first, then data, tag and beats, each
least significant bit first. The ring, scan, clock and reset pins are on the south edge.

The macro pairs sit in a row below a band of port registers along the north edge, each pair under its own bus:
``u_uwb`` under ``hw_``, ``u_rrb`` under ``hr_``, ``u_crb`` under ``mr_`` and ``u_pwb`` under ``mw_``. A macro is
8.36 um wide and 33.6 um tall, and its 210 signal pins lie on its left long edge on M4. The macros stand upright, one
of each pair is mirrored, and both pin edges face a channel between them that holds the data and address registers.
The write path runs west to east below the macros (match, size, packer) and the read path runs east to west just
beneath them (parser, rebuild). The tracker sits in the middle, and the ring, registers and BIST sit along the south
edge near their pins.

Power
-----

Supply enters from flip-chip bumps on a 50 um grid, with the first site 25 um in from the lower-left corner. VDD is at
the sites where the sum of the row and column indices is even and VSS elsewhere. On the 197.64 um by 98.82 um outline that
gives four of each.

.. table:: Bump sites

   ======  =====================================================
   Net     Sites (um)
   ======  =====================================================
   VDD     (25, 25), (125, 25), (75, 75), (175, 75)
   VSS     (75, 25), (175, 25), (25, 75), (125, 75)
   ======  =====================================================

Each bump is modelled as seven feed points on M9, one on each strap under its pad at the height of its site. The peak
load is both directions at full rate on lines that barely shrink, which gives the longest codes and uses every SRAM port
each cycle. Each macro is taken as 3 mW. The kit's macro Liberty carries placeholder power, so the flow and sign-off
read a run-time copy of it with its power groups removed and its timing untouched, and sign-off adds the 3 mW per macro.
The estimated peak is about 60 mW, 24 mW of it in the macros, or about 3 W/mm\ :sup:`2`.

The limit is a static drop of 3% per rail at 1.25 times the peak workload's power. Static drop is linear in the load
current, so that is 2.4% (16.8 mV of 0.7 V) at the workload's own power, which is what sign-off measures. The grid has
interleaved M8 and M9 straps at a fine pitch, M7, M6 and M5 straps with M5 over the macros, and M1 and M2 rails. M8 and
M9 carry power only, and signals use M1 to M7. Once sized, the grid is not thinned.

.. table:: Grid straps

   =====  ==========  ================  =============================================
   Layer  Width (um)  Pitch a net (um)  Notes
   =====  ==========  ================  =============================================
   M9     1.5         5.0               vertical, centred on multiples of 2.5 um
   M8     1.6         6.0               horizontal
   M7     0.544       10.8              vertical
   M6     0.288       5.4               horizontal
   M5     0.12        2.7               vertical, also over the macros' M4 pins
   M1/M2  0.018       0.54              rails on every row
   =====  ==========  ================  =============================================

A bump lands on the M9 straps under its 16 um pad. Because the M9 straps are centred on multiples of 2.5 um, a strap
passes through every bump site, and seven straps lie under each pad. Those of the other net are cut 1.2 um clear of
the pad, and their segment under the pad is redrawn on the bump's net and joined to its M8 straps, so the landing is
seven straps of one net. The deck limits M9 to 2 um of width, which rules out a solid pad.

Test
----

Scan is full, in eight chains of equal length, stitched by location after global placement. The ring's registers end
chain 7 behind a lockup latch. Memory BIST runs March C- over all eight macros at once and is started from the ring.

Changes after freeze
--------------------

.. list-table:: RTL changes after freeze
   :header-rows: 1

   * - Release
     - Unit
     - Change
     - Reason
   * - 1.0.1
     - Matcher, packer
     - The matcher writes each group's stored words, push flags and entry numbers at constant indexes, one group at
       a time. The packer's beat arrays get a fourth entry that reads zero.
     - Synthesis warned that the matcher's write index was wider than its 12-entry arrays (SV-254) and that the
       packer's reads could pass the end of its 3-entry arrays (SV-276), which leaves the result to each reader of
       the RTL. Every index now has a defined result, and the function is unchanged. The lane now synthesizes to 48,418
       cells (6,747.0 um\ :sup:`2`), which gives 48.2% utilization at freeze; the freeze table gives the frozen RTL's
       figures.
   * - 1.1
     - Parser
     - The valid bit of each window slot is set by its own compare with ``arrival_slot``, in place of a write at
       ``window_valid[arrival_slot]``.
     - ``arrival_slot`` is a two-bit index into the three-bit ``window_valid``, so the RTL left a write at index 3 to
       each reader, and the RTL reading reported 3 unknown values from it. Index 3 can't be reached: ``arrival_slot`` is
       0 when ``fetch_beat`` is 3 (a raw line's last beat lands in slot 0) and ``fetch_beat`` otherwise, so it takes only
       0, 1 and 2. The write now has a defined result for every index, and the function is unchanged. The change went
       in with the parser's timing work for the DDR5-7200 grade, which needed no other RTL change.
