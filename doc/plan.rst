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

The line's length is the sum of its 16 code lengths, between 32 and 544 bits. Its packed size is that length rounded up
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
   ``u_wr_ingress``      ``hw_`` port and head register, writes the uncompressed-write buffer         1 beat/cycle
   ``u_cmp_match``       four words a cycle against the dictionary and earlier words of the group     1 group/cycle
   ``u_cmp_size``        line length, raw decision, four-group line delay                             1 group/cycle
   ``u_packer``          merges four codes a cycle into beats, pads the line, or passes raw beats     1 beat/cycle
   ``u_wr_egress``       ``mw_`` port from the packed-write buffer                                    1 beat/cycle
   ``u_rd_ingress``      ``mr_`` port and head register, writes the compressed-read buffer            1 beat/cycle
   ``u_dcp_parse``       three-beat window and two-beat prefetch, four code positions a cycle         4 codes/cycle
   ``u_dcp_rebuild``     decodes fields, rebuilds four words a cycle with the dictionary              1 beat/cycle
   ``u_rd_egress``       ``hr_`` port from the rebuilt-read buffer                                    1 beat/cycle
   ``u_tracker``         slot pointers, reservations and line descriptors of the four buffers
   ``u_uwb`` and others  two macros side by side, the BIST multiplexer and compare
   ``u_ring_node``       register ring node on ``rclk``
   ``u_regs``            registers on ``rclk`` and their request/acknowledge crossing to ``mclk``
   ``u_bist``            March C- over all eight macros, started from the ring
   ``u_line_count``      raw and poisoned lines at the ``mw_`` and ``hr_`` ports, from release 1.2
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
every line (tag and beats, and a poison bit for each beat in the rebuilt-read buffer). The matcher and the parser
reserve a slot of their output buffer before they write a line's first beat.

An ingress samples its port into an input register every cycle. A beat that was taken moves to a head register at the
next edge and is written into the buffer from there in the following cycle, so the head writes in every cycle in which
it holds a beat. The line's slot is reserved as its first beat is written. An ingress therefore admits a new line only
when the tracker's registered count of reserved slots, the lines that hold no slot yet and the new line fit in the 32
slots. Because ready is registered and the port's valid is seen a cycle later, up to three first beats can hold no slot
yet: one in the head register, one in the input register that was taken at the edge that began the cycle, and one that
the port can transfer at the edge that ends it. A started line therefore never waits for space, and the beat still in
flight when ready falls always has its slot, so no stage behind the head register is needed. Near a full buffer a line
can see ready low for one cycle after its first beat, because it was admitted before that beat was seen. A consumer may
read a beat in the cycle after it was written, so lines pass through the compressed-read and rebuilt-read buffers
without waiting for their last beat.

An egress frees a line's slot once it has read the line's last beat. Its output register and three-beat stage can take
a whole line, so with its output stalled a direction holds 32 lines in each of its two buffers and at least one more
in its egress, and its input takes at least 65 lines before ready stays low.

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
reset, so it restarts cleanly. From release 1.2 the ``mclk`` side also waits 40 cycles after its own reset before the
first round (section "Line counters (release 1.2)").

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
stream's own output flip-flops, because a beat must be able to leave every cycle. From release 1.2 the same two readies
also enable the line counters' beat counts.

The macro has only a typical Liberty view. It is timed with a 10% derate at every corner, so figures that rest on it are
estimates. Its clock-to-output is 218 ps and its setup and hold are 50 ps. The clock tree stage gives each macro a clock
buffer on a net of the ``mclk`` tree within 20 um of its clock pins, the latest net that leads the registers driving the
macro by at least 35 ps, or the earliest net if none leads that far. The aim is a lead of about 40 ps, which meets the
macro's hold without delay chains. In the layout as built the macros lead by 28 to 57 ps at SS (``u_pwb`` least,
``u_rrb`` most), and the flow's hold repair adds delay on the paths into a macro whose lead is too small for its hold at
FF.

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
beat is offered, and the figure is the number of edges after the accepting edge. It must be at most 12 cycles without
contention. The first group of codes may need the first two beats, so beat 1 joins group 0 from the buffer's output.

.. table:: Read latency count

   ======  ==================================================================
   Edge    Event
   ======  ==================================================================
   1       first ``mr_`` beat accepted into the input register
   2       beat 0 in the ingress's head register
   3       compressed-read buffer write of beat 0
   4       compressed-read buffer read of beat 0
   5       beat 0 in the window, compressed-read buffer read of beat 1
   6       positions of group 0
   7       fields of group 0
   8       words of group 0 rebuilt
   9       rebuilt-read buffer write
   10      rebuilt-read buffer read
   11      ``hr_`` output register
   ======  ==================================================================

The first ``hr_`` beat is offered after edge 11, a latency of 10, for every value of ``mr_beats`` and for raw lines when
the line's beats arrive on consecutive cycles.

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
utilization of the routed design by about six points. ``make freeze-utilization`` holds the floorplan to 48% with the
frozen netlist's sums (``flow/freeze_area.txt``), and reports the netlist of the RTL as it is now on the same floorplan
beside them.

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

Line counters (release 1.2)
---------------------------

Firmware sets ``packed_limit`` and handles poisoned reads, but release 1.1 reports no count of either outcome. Release
1.2 adds two read-only registers to the ring.

.. table:: Line count registers

   ========  ==============  ======  ==================  ============================================================
   Address   Name            Access  Reset               Contents
   ========  ==============  ======  ==================  ============================================================
   0x02      RAW_LINES       RO      0, by ``mrst_n``    lines whose last beat was taken on ``mw_`` with
                                                         ``mw_beats = 3``, modulo 2\ :sup:`16`
   0x03      POISONED_LINES  RO      0, by ``mrst_n``    lines whose last beat was taken on ``hr_`` with ``hr_poison``
                                                         high, modulo 2\ :sup:`16`
   ========  ==============  ======  ==================  ============================================================

Counting
~~~~~~~~

``u_line_count`` counts at the ports, so the bench can check both counters from the ports alone. It keeps a beat count
of each outbound stream from the last reset, as the far side does, and registers a mark at the transfer of a line's last
beat. The counter adds the mark one cycle later, so a line is in the count from the second ``mclk`` edge after the edge
that takes its last beat. The marks are registered so that ``hr_ready`` and ``mw_ready`` reach only the beat counts and
the marks, through one or two gates. Both counters wrap. At one line every four cycles at 900 MHz, RAW_LINES wraps
after 65,536 x 4 x 1.111 ns = 291 us, which is how often firmware must read a counter to take differences.

Copy to the ring clock
~~~~~~~~~~~~~~~~~~~~~~

The counts reach ``rclk`` through the request/acknowledge loop, as the BIST status does. The ``mclk`` snapshot
registers (``snapshot_raw_lines``, ``snapshot_poisoned_lines``) load at the edge at which the request rises and hold
until the next round, so the qualified crossing of the existing ``snapshot_*`` registers covers them. The ``rclk``
holding registers (``status_raw_lines``, ``status_poisoned_lines``) load at capture, and a ring read returns them. Each
register is a frame of its own, so two reads can return counts from different copies.

With ``mclk`` at either grade, the ``mclk`` side answers each change of the acknowledge within 4 ``mclk`` cycles (5 ns
at 800 MHz), a late resolution of the acknowledge's synchronizer included. The request therefore changes about 3 ns or
more before the next ``rclk`` edge, its synchronizer never resolves late inside the loop, and a round takes 6 ``rclk``
cycles:

.. table:: One round of the copy loop

   ==========  ==========================================================================================
   rclk edge   Event
   ==========  ==========================================================================================
   C           capture: the holding registers load the snapshot, and the acknowledge rises
   C+1         the request, dropped 2 to 4 ``mclk`` cycles after C, reaches the synchronizer's first flop
   C+3         the acknowledge falls
   C+4         the request, raised with a new snapshot 2 to 4 ``mclk`` cycles after C+3, reaches the first flop
   C+6         next capture
   ==========  ==========================================================================================

A read whose data word is sampled at edges C to C+5 returns the snapshot taken between 3 ``rclk`` cycles less 4 ``mclk``
cycles and 3 ``rclk`` cycles less 2 ``mclk`` cycles before C. Its header was sampled one edge earlier, so the count is
from an ``mclk`` edge between 2 ``rclk`` cycles less 4 ``mclk`` cycles and 7 ``rclk`` cycles less 2 ``mclk`` cycles
before the header's edge (11 ns to 53.5 ns at 800 MHz). The first round after a reset of ``mclk`` starts at any phase of
``rclk``, so there the request's synchronizer can resolve late and a count can be up to 8 ``rclk`` cycles older than the
header. "Cattolica-LCE interface" therefore gives a read's count as taken between 8 ``rclk`` cycles and 1 ``rclk`` cycle
before the header's edge.

Resets and the copy loop
~~~~~~~~~~~~~~~~~~~~~~~~

``mrst_n`` may be as short as four ``mclk`` cycles, less than one ``rclk`` period, so the ``rclk`` side can still see
the request of a round from before the reset and capture after the reset has ended. In release 1.1 the snapshot reloaded
at the first ``mclk`` edge after such a reset, and a capture could take bits of two snapshots. The BIST status had the
same exposure. From release 1.2 the ``mclk`` side waits 40 cycles after its reset (``RESTART_WAIT``) before it loads a
snapshot or raises the request, so no snapshot bit changes while the ``rclk`` side can capture. The testbench checks
that by assertion, and the crossing's entry gives it as its reason.

The wait is sized as follows. The reset drops the request at its first edge. The request's synchronizer samples it low
at the first or, resolving late, the second ``rclk`` edge after that, the last capture can come one edge later, and the
acknowledge falls at the next, at most 4 ``rclk`` cycles (32 ns) after the request fell. The wait counts from the end of
the synchronized reset, at least 3 cycles after the request fell, so the first snapshot comes at least 43 ``mclk``
cycles after the request fell, 47.8 ns at 900 MHz against the 32 ns needed. The loop still waits for the acknowledge's
synchronizer as before.

After ``mrst_n`` alone, the counters are 0 at once, but reads return a copy from before the reset until the first new
capture. The lane leaves reset after the second ``mclk`` edge after ``mrst_n`` rises, or the third if the reset
synchronizer resolves late. The wait takes the next 40 edges, and the snapshot is loaded at the edge after them, at most
44 ``mclk`` cycles after the release. The capture follows at most 4 ``rclk`` cycles later. That is 87 ns at 800 MHz and
81 ns at 900 MHz, under 11 ``rclk`` cycles. The new copy holds counts of 0, because the readies stay low until it has
reached ``mclk``.

After ``rrst_n`` alone, the counters go on counting and the holding registers are cleared. The first capture after the
release is dropped, as the BIST status's already was, because a long reset leaves a snapshot from before it. The reset
clears the acknowledge, the ``mclk`` side raises the request within 4 ``mclk`` cycles, and the request's synchronizer
shows it from the second ``rclk`` edge after that. The first capture therefore comes at the first edge out of reset,
or at the third edge after the acknowledge was cleared if that is later. With ``rrst_n`` low for at least 3 ``rclk``
cycles and either reset synchronizer resolving late, both are at most 4 ``rclk`` cycles after the release. The second
capture follows 6 cycles later, so RAW_LINES and POISONED_LINES read 0 for at most 10 ``rclk`` cycles.

The bench resets each domain alone in mid-traffic and in mid-copy, and reads a counter in the first ``rclk`` cycle after
each reset ends.

Spare cells for metal-only fixes (release 1.3)
----------------------------------------------

The layout holds clusters of spare cells, so that a fix of a few gates found later changes only metal and via layers:
it rewires spare cells and keeps every cell, fill included, where it is (``keep = ["base_layers"]`` in that fix's own
``[frozen]`` table). The spares are placed into the flow's routed layout by stages of their own, which change no other
cell, the function, the constraints or the clock trees.

Mix
~~~

The mix follows the cell functions that release 1.2.1's final netlist uses, taken by ``make spare-histogram`` from its
final DEF. Control is every unit but the data path's five (``u_cmp_match``, ``u_cmp_size``, ``u_packer``,
``u_dcp_parse`` and ``u_dcp_rebuild``); taps, fill and macros are left out.

.. table:: Cell functions of release 1.2.1 (first 16 of control; ``make spare-histogram``)

   ==========  =======  ======  ======  ======
   Function    Control  Share   Block   Share
   ==========  =======  ======  ======  ======
   INV         6,543    25.8%   12,626  23.2%
   SDFH        5,234    20.7%   9,950   18.3%
   BUF         3,928    15.5%   3,928   7.2%
   AO32        3,256    12.9%   9,869   18.2%
   OA332       1,202    4.7%    2,490   4.6%
   OAI22       923      3.6%    1,121   2.1%
   AO21        856      3.4%    1,421   2.6%
   TIEHI       514      2.0%    514     0.9%
   AO332       375      1.5%    2,487   4.6%
   OR2         360      1.4%    1,027   1.9%
   AND2        277      1.1%    1,343   2.5%
   OR3         202      0.8%    689     1.3%
   AND5        182      0.7%    578     1.1%
   AO221       172      0.7%    873     1.6%
   AND4        156      0.6%    566     1.0%
   NOR2        118      0.5%    424     0.8%
   ==========  =======  ======  ======  ======

Of 25,328 control cells, NAND2 makes 68 (0.3%) and NOR2 118 (0.5%), while AO32 makes 3,256 (12.9%) and AO21 856
(3.4%): synthesis maps the control logic to AND-OR cells. The plan's starting mix is therefore changed in one place:
one NAND2 and one NOR2 in place of two of each, and one AO32 and one AO21 in their stead. One of each two-input gate
stays, since any function can be built from them. The two-input multiplexer of the starting mix is taken as AO22,
which the netlist uses (no MUX2 is mapped). The flip-flops are ``SDFHx1``, which 9,447 of the function's 9,950
registers are. ``eco/spare_mix.txt`` holds the mix; the insertion stage and the spare check both read it.

.. table:: Spare cells of each cluster

   =====================================  =====  =========================  =========
   Cell                                   Count  Clusters                   Inputs
   =====================================  =====  =========================  =========
   ``INVx1`` and ``INVx2``, RVT           1 + 1  all                        tie-high
   ``BUFx2``, RVT                         2      all                        tie-low
   ``NAND2x1``, ``NOR2x1``, RVT           1, 1   all                        tie-high
   ``AND2x2``, ``OR2x2``, RVT             1, 1   all                        tie-low
   ``AOI22x1``, ``OAI22x1``, RVT          1, 1   all                        tie-high
   ``XOR2x1``, ``AO22x1``, RVT            1, 1   all                        tie-low
   ``AO32x1``, ``AO21x1``, RVT            1, 1   all                        tie-low
   ``SDFHx1``, RVT                        2      all                        tie-low
   ``TIELOx1``, ``TIEHIx1``, RVT          1, 1   all                        none
   ``INVx3``, SLVT                        2      over matcher, parser,      tie-high
                                                 rebuild
   ``NAND2x2``, SLVT                      2      over matcher, parser,      tie-high
                                                 rebuild
   ``AOI22x1``, SLVT                      1      over matcher, parser,      tie-high
                                                 rebuild
   =====================================  =====  =========================  =========

That is 18 cells in every cluster and 23 in those over the matcher, the parser and the rebuild, whose paths closed at
900 MHz with SLVT and sizing (finding P3 of "Cattolica-LCE design review"). A cluster is over them when those three
units hold more than half of the registers within 25 um of its point. Each input is tied so that the spare's output
rests at 0: an inverting gate's inputs to 1, the others' to 0, and a flip-flop's data, scan input, scan enable and
clock to 0.

Placement for coverage
~~~~~~~~~~~~~~~~~~~~~~

Every register of the function, port registers included, has a cluster within 25 um: the Manhattan distance from the
register's origin to the mean of the cluster's cell origins (finding P1). The insertion stage puts a point on a grid of
10 by 5 over the core (19.55 by 19.33 um) wherever the grid point is on a row and outside every macro and halo, one in
the port band above each macro pair, halfway between the halo's top and the core's, and one at mid-height in each pair's
channel. It then adds a point at the register farthest from every point, while one is over 22 um away, since the placed
cells move a cluster's centre, and leaves out a point that is nearest to no register. In release 1.6 that gives 53
clusters: 42 grid points (8 fell in macros or halos), 8 for the macro pairs and 3 for coverage, of which 19 hold the
SLVT cells. There are 1,049 spare cells, 128.5 um\ :sup:`2`, 0.68% of the core's area and 2.0% of the placed cells; 95
of them, 11.1 um\ :sup:`2`, are SLVT.

Connections
~~~~~~~~~~~

Every input of a spare is tied to its own cluster's tie cell of the value in the mix, one net per tie cell, and every
output is unconnected. Unused spare flip-flops are on no scan chain and no clock tree, so the chains, the trees, the skew
and the clock power stay as they are. Every spare is ``dont_touch`` in the database, so no later stage removes, sizes
or buffers it. Spares are named ``spare_<cluster>_<function><n>``, clusters ``c00`` to ``c52`` from the south-west,
row by row, and ``<n>`` is one digit counted over the cluster's cells of that function; one ``except`` entry,
``spare_*``, covers them all.

Stages
~~~~~~

#. Insertion (``flow/spare_insert.tcl``). Every placed cell is locked and the fill is taken out. The stage finds the
   free sites of each row by querying the cells on it, and puts each spare, widest first, on the free place nearest
   its cluster's point that leaves a site clear of every other cell. It creates the tie nets, sets ``dont_touch`` and
   stops if a placed cell moved or changed, or a register is beyond 25 um of the placed clusters.
#. Routing (``flow/spare_route.tcl``). Incremental global and detailed routing of the 106 tie nets alone. The
   detailed router may move other wires near the new pins; the spare check counts the nets whose wiring differs from
   the routed layout before the spares.
#. Finish (``flow/spare_finish.tcl``, then the flow's final stage). The fill is made again, then extraction, the
   final reports and GDS. ``make signoff`` then writes every hand-off view and the IR reports at both grades.

Both sign-off configurations' ``[frozen]`` tables start from the flow's final DEF before the spares and keep ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and ``logic``, with ``except = ["spare_*"]``.
``cells_added`` is the spare count, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and
``nets_rerouted`` goes in the run record.

The spare check (``make spare-check``, in ``make signoff``) measures what the sign-off command does not: the spare
count by function, threshold voltage and cluster against the mix, the largest distance from a register to its nearest
cluster, and, for every spare that the list of used spares (``eco/spares_used.txt``, empty in release 1.6) does not
name, that each input is tied to its own cluster's tie cell of the mix's value, that each output is unconnected, and
that its tie nets reach no port, clock net, chain or cell of the function (finding P4). It is seen to fail on a copy of
the final DEF with one spare's input left floating, and on one with the clusters within 30 um of a register taken out.
The chain checks (the floorplan check, the chain trace of the shift simulation and the views check) leave unused spares
out by the same list, and the chain trace is seen to fail when the list names a spare flip-flop, which is then on no
chain (finding P2).

What a later metal-only fix must show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix is metal-only only if it shows all of the following, and its run record gives each:

* Its start stage stops unless the rebuilt release 1.6 final DEF and GDS have the SHA-256 digests in release 1.6's run
  record (``r24-release-1.6``), so that the metal is drawn on the released base layers; it is seen to fail once on a
  changed DEF.
* Timing at both grades and in both modes, with the spares' real positions and the wires to and from their clusters:
  both sign-offs pass.
* A used spare flip-flop joins the clock tree at the nearest leaf net of its clock, one more sink; the record gives that
  leaf's skew and the FF hold of its registers before and after.
* A used spare flip-flop joins a scan chain of its own clock in metal: the nearest link is broken, its scan enable and
  scan input are connected, the chains stay within one flip-flop of each other (an ``rclk`` flip-flop only in chain 7's
  ``rclk`` segment, after the lockup latch), and the scan shift simulation runs again.
* Every spare that it uses is added to ``eco/spares_used.txt``, so that the spare check and the chain checks judge it
  as a cell of the function.
* Its ``[frozen]`` table keeps ``base_layers`` against release 1.6's final DEF.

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
   * - 1.2
     - Line counters (new), registers
     - ``lce_line_count`` counts raw lines on ``mw_`` and poisoned lines on ``hr_`` at the ports. ``lce_regs`` copies
       both counts to ``rclk`` with the BIST status and answers reads of RAW_LINES (0x02) and POISONED_LINES (0x03).
     - Firmware requires counts of the raw and the poisoned lines of each lane, and release 1.1 gives neither. The
       change went into release 1.1's layout by a functional ECO (run ``r19-release-1.2``).
   * - 1.2
     - Registers
     - After a reset of ``mclk`` the copy loop waits 40 ``mclk`` cycles (``RESTART_WAIT``) before it loads a snapshot
       or raises the request.
     - Finding E4 of "Cattolica-LCE design review". A reset of ``mclk`` shorter than one ``rclk`` period let the
       ``rclk`` side capture while the snapshot reloaded, so a read could return bits of two snapshots. The wait also
       closes the same exposure of the BIST status in release 1.1.
   * - 1.2.1
     - Matcher
     - The rows of the matcher's two-dimensional arrays are declared descending (``[STORED-1:0]``, ``[3:0]``,
       ``[CANDIDATES-1:0]``) in place of ascending (``[STORED]``, ``[4]``, ``[CANDIDATES]``). Every access names one
       element by its index, and whole rows are copied only between rows declared alike, so the function, the
       register names and the netlist's registers are unchanged.
     - The rtl check of release 1.2 (run ``r19-release-1.2``) reported 360 of the matcher's registers as different:
       it pairs the netlist's element ``[i][k]`` of an ascending row with the RTL's ``[i][N-1-k]``. With the rows
       declared descending the check proves every register at both grades. The change goes into release 1.2's build
       as a second patch after the line counters' (``eco/descending_rows.patch``), and release 1.2's layout is
       unchanged.
   * - 1.4
     - Ingress, tracker
     - The tracker passes its registered counts of reserved slots of the uncompressed-write and compressed-read
       buffers to the two ingress instances, which admit a new line only when the count, the lines that hold no slot
       yet and the new line fit in 32 slots (section "Line buffers").
     - A line of one to three beats that took the last free slot let the next line's first beat be taken before its
       slot was reserved, so that line waited inside for space and neighbours could deadlock with the lane. The lane
       now synthesizes to 49,337 cells (6,858.6 um\ :sup:`2`), 48.8% of the floorplan that the freeze table sizes. From
       this release the flow lays out the RTL with the line counters in its sources, in the same outline, pins, grid
       and macro placement.
   * - 1.5
     - Ingress
     - Each ingress keeps its input register and one head register, which writes the buffer in every cycle in which
       it holds a beat (section "Line buffers"). The two stage entries behind the head, the count of their space and
       the head's wait for a free slot are removed.
     - Since release 1.4 a line is admitted only when its slot is certain, so the stage entries never held a beat and
       the space count was always true: 596 flip-flops served no function. The ports, the line rate, the read latency
       and the buffer depths are unchanged. The lane now synthesizes to 47,043 cells (6,472.0 um\ :sup:`2`), 46.7% of
       the floorplan that the freeze table sizes, and is laid out anew in the same outline, pins, grid and macro
       placement.
   * - 1.6
     - Ingress, tracker
     - An ingress admits a new line on its slot count alone. The tracker keeps its registered flag of a free slot only
       for the packed-write and rebuilt-read buffers, whose matcher and parser wait for it.
     - The flag of the uncompressed-write and compressed-read buffers is registered with the reserved count and equals
       that count below 32, which the slot count implies, so it never changed a ready: two flip-flops and their gates
       served no function. The ports are unchanged. The lane now synthesizes to 46,861 cells (6,450.2 um\ :sup:`2`),
       46.6% of the floorplan that the freeze table sizes, and is laid out anew in the same outline, pins, grid and
       macro placement.
