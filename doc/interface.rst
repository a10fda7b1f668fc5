Cattolica-LCE interface
=======================

The lane has four 128-bit streams on ``mclk``, a 16-bit register ring on ``rclk``, and scan. This document gives what
you see at each port and register, fully enough to verify the lane from, and the outcome wherever two requests meet on
one resource. Line and code formats are in "Cattolica-LCE lane plan", section "Line and code format".

Ports
-----

.. table:: Ports

   ==================  =====  =====  =====  ========  ==========================================================
   Port                Dir    Bits   Clock  Edge      Function
   ==================  =====  =====  =====  ========  ==========================================================
   ``hw_valid``        in     1      mclk   north     host write beat offered
   ``hw_ready``        out    1      mclk   north     host write beat taken at this edge if valid
   ``hw_data``         in     128    mclk   north     host write beat, word ``i`` in bits ``32i+31:32i``
   ``hw_tag``          in     16     mclk   north     line tag, the same on every beat of a line
   ``hw_beats``        in     2      mclk   north     beats of the line minus one, the same on every beat
   ``hr_valid``        out    1      mclk   north     rebuilt read beat offered
   ``hr_ready``        in     1      mclk   north     rebuilt read beat taken at this edge if valid
   ``hr_data``         out    128    mclk   north     rebuilt read beat
   ``hr_tag``          out    16     mclk   north     tag of the memory line it was rebuilt from
   ``hr_beats``        out    2      mclk   north     always 3, a rebuilt line has four beats
   ``hr_poison``       out    1      mclk   north     the beat could not be decoded
   ``mr_valid``        in     1      mclk   north     compressed read beat offered
   ``mr_ready``        out    1      mclk   north     compressed read beat taken at this edge if valid
   ``mr_data``         in     128    mclk   north     compressed read beat
   ``mr_tag``          in     16     mclk   north     line tag, the same on every beat of a line
   ``mr_beats``        in     2      mclk   north     beats of the line minus one, 3 for a raw line
   ``mw_valid``        out    1      mclk   north     packed write beat offered
   ``mw_ready``        in     1      mclk   north     packed write beat taken at this edge if valid
   ``mw_data``         out    128    mclk   north     packed or raw write beat
   ``mw_tag``          out    16     mclk   north     tag of the host line
   ``mw_beats``        out    2      mclk   north     beats of the line minus one, 3 for a raw line
   ``ring_in_valid``   in     1      rclk   south     ring word present
   ``ring_in``         in     16     rclk   south     ring word from the previous node
   ``ring_out_valid``  out    1      rclk   south     ring word present
   ``ring_out``        out    16     rclk   south     ring word to the next node
   ``scan_en``         in     1      both   south     scan shift enable, also the clock gates' test enable
   ``scan_in``         in     8      both   south     scan chain inputs
   ``scan_out``        out    8      both   south     scan chain outputs
   ``mclk``            in     1             south     datapath clock, 800 MHz or 900 MHz by speed grade
   ``mrst_n``          in     1             south     ``mclk`` domain reset, active low, asynchronous
   ``rclk``            in     1             south     125 MHz ring clock, asynchronous to ``mclk``
   ``rrst_n``          in     1             south     ``rclk`` domain reset, active low, asynchronous
   ==================  =====  =====  =====  ========  ==========================================================

Streams
-------

A beat transfers at a rising ``mclk`` edge at which valid and ready are both high. A sender holds valid and the beat's
contents until the beat is taken. The lane never withdraws a beat that it offers, and its ready is never a combinational
function of another port. A line's beats are consecutive transfers on one stream, and ``beats`` and the tag are the same
on every beat of a line. Neither side marks the first or last beat, so both count beats from the last reset.

On ``hw_`` a line has ``hw_beats + 1`` beats. A line of fewer than four beats is completed with zero words, so the lane
always compresses 16 words. On ``mw_`` a line has ``mw_beats + 1`` beats. Values 0 to 2 give a compressed line, padded
with zeros to its last beat, and 3 gives the line's four beats unchanged, those past a short line's last beat as zero
words. On ``mr_`` the same rule holds. On ``hr_`` every line has four beats.

After a reset of ``mclk``, ``hr_data``, ``hr_tag``, ``hr_poison``, ``mw_data``, ``mw_tag`` and ``mw_beats`` are 0 until
the first beat is offered on their stream. While valid is low they hold the contents of the last beat offered.

``hr_poison`` is valid on every beat. It is high on the last beat of a line that had any decode error, and on every
beat from the first group that failed, because the first beats can leave before the line has been parsed to its end.

Lines leave each direction in the order in which they arrived. The lane sustains one line every four cycles in each
direction at once when the far side is always ready, on compressed and on raw lines.

Backpressure
~~~~~~~~~~~~

Every port may be stalled at any cycle. A low ``hr_ready`` or ``mw_ready`` holds the offered beat, and the lane's
buffers fill behind it. Each direction holds up to 32 lines in each of its two buffers and at least one more behind its
output port, so with its output stalled it takes at least 65 lines before its ready stays low. The lane takes the first
beat of a new line on ``hw_`` or ``mr_`` only when its direction's input buffer still has a slot for it after the slots
of every line already started, so ready stays low at a line boundary while that buffer is full. Inside a line ready can
be low for at most one cycle in a row, and a started line never waits for space, BIST or the far side.

Register ring
-------------

The ring is a chain of nodes, one in each lane. Each node registers every word at its input and again at its output,
so a word sampled from ``ring_in`` at one ``rclk`` edge leaves on ``ring_out`` after the next edge. It changes the word
only as described here. A
frame is two words on consecutive cycles with ``ring_in_valid`` high, a header and then a data word. The node pairs the
words in order: the first valid word after an idle cycle, or after a frame's data word, is a header.

.. table:: Ring header

   =======  ========  ====================================================================
   Bits     Field     Meaning
   =======  ========  ====================================================================
   15       write     1 for a write, 0 for a read
   14       done      set by the node that performed the access
   13:8     hop       nodes still to pass before the addressed one
   7:0      address   register address
   =======  ========  ====================================================================

A header with ``done = 0`` and ``hop = 0`` is for this node. A write loads the register from the data word. A read
replaces the data word with the register's value. The header leaves with ``done = 1``. A header with ``done = 0`` and
another hop count leaves with the hop count less one. A header with ``done = 1`` leaves unchanged. An unknown address is
acknowledged with ``done = 1``, a write to it is ignored and a read returns 0. A header followed by an idle cycle is
passed on alone, marked done if it is for this node, and changes no register.

The ring has no ready. Frames that arrive while the node is in reset, or in the first cycles after ``rrst_n`` is
released while the release is still passing the synchronizer, are lost. See "Resets" for the exact edges.

Registers
---------

.. table:: Registers

   ========  ==============  ======  ========  =========================================================================
   Address   Name            Access  Reset     Fields
   ========  ==============  ======  ========  =========================================================================
   0x00      CTRL            RW      0x0002    [1:0] ``packed_limit``: a line is sent compressed only if it packs into
                                               at most ``packed_limit + 1`` beats; 3 sends every line raw. Other bits
                                               read 0.
   0x01      BIST            RW      0x0000    Write: bit 0 set requests a March C- run. Read: [0] busy, [1] done,
                                               [2] fail, [15:8] fail mask. Other bits read 0.
   0x02      RAW_LINES       RO      0x0000    [15:0] lines sent raw on ``mw_``, modulo 2\ :sup:`16`
   0x03      POISONED_LINES  RO      0x0000    [15:0] lines returned poisoned on ``hr_``, modulo 2\ :sup:`16`
   ========  ==============  ======  ========  =========================================================================

.. table:: BIST fail mask

   ======  ======================
   Bit     Macro
   ======  ======================
   8       ``u_uwb.u_ram_lo``
   9       ``u_uwb.u_ram_hi``
   10      ``u_pwb.u_ram_lo``
   11      ``u_pwb.u_ram_hi``
   12      ``u_crb.u_ram_lo``
   13      ``u_crb.u_ram_hi``
   14      ``u_rrb.u_ram_lo``
   15      ``u_rrb.u_ram_hi``
   ======  ======================

Busy is high from the write that requests a run until the run has finished. Done is high once a run has finished since
the last reset of either domain, and fail and the fail mask are valid while done is high. The first copy after an
``rrst_n`` release clears done on ``mclk``, at most 4 ``rclk`` and 5 ``mclk`` cycles after the release, so a run that
ends by then reads done low. While done is low, fail and the fail mask read 0, and every read returns busy, done, fail
and the mask from one moment. A request made while busy is ignored. A read returns the status through the copy described
below, so after a reset of ``mclk`` alone it returns the status from before the reset for a few cycles (see "Resets").

RAW_LINES counts the raw lines that the lane sends to memory, and POISONED_LINES the poisoned lines that it returns to
the host. A line is counted at the transfer of its last beat, with the beats of each stream counted from the last reset
as given in "Streams": on ``mw_`` when ``mw_beats`` is 3, and on ``hr_`` when ``hr_poison`` is high on that beat. A
line cut short by a reset is not counted. Each counter wraps from 65,535 to 0. A read does not clear it, and a write to
either address is acknowledged and ignored. At one line every four cycles a counter wraps after 291 us at 900 MHz, so
if you take differences modulo 2\ :sup:`16`, read each counter at least that often.

The registers are held on ``rclk``, and a request/acknowledge loop copies them between the two clocks every 6 ``rclk``
cycles. At the ``mclk`` edge at which it raises the request, the ``mclk`` side takes a snapshot of the BIST status and
of both counters, and the ``rclk`` side loads the snapshot into its own copy when it answers. A read of BIST, RAW_LINES
or POISONED_LINES returns this copy as it stands after the edge that samples the frame's data word. A counter read
therefore returns the count as it stood at one ``mclk`` edge between 8 ``rclk`` cycles and 1 ``rclk`` cycle before the
edge that samples the read's header. A line is in the count from the second ``mclk`` edge after the edge that takes
its last beat. Each register is read in a frame of its own, so RAW_LINES and POISONED_LINES read one after the other
may come from different copies. These bounds allow for a synchronizer that resolves one cycle late. They hold with
``rclk`` at 125 MHz and ``mclk`` at 800 MHz or 900 MHz, as do the cycle counts in "Resets".

The ``mclk`` side works from a copy of CTRL that the same loop refreshes. A CTRL write made during traffic takes effect
for lines that the matcher starts after the new copy reaches ``mclk``. Each line is coded with one value of
``packed_limit``, and no line is split between two values.

Memory BIST
-----------

A BIST request reaches ``mclk`` with the next copy of the registers. The lane then:

#. drops ``hw_ready`` and ``mr_ready`` for new lines, while a line that has already started on ``hw_`` or ``mr_`` is
   completed, so a start between two beats of a line never hangs the lane,
#. waits until both directions have drained, which includes the host and memory taking every offered beat,
#. runs March C- over all eight macros at once (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), with
   all-zero and all-one words,
#. releases the macros with every buffer empty and raises the readies again.

Readies stay low while BIST runs. Lines accepted before the request are delivered unchanged, and lines offered after it
are accepted once the run has finished.

A request that has not reached ``mclk`` when ``mrst_n`` falls, or that is made during the reset, is either carried out
after the reset or dropped. If it is dropped, busy falls with done low.

Resets
------

While a domain is in reset, every ready that it drives is low. A port never accepts a transfer while the logic behind
it is in reset.

``mrst_n`` alone
   Both directions are emptied. Every line in the lane is lost, and a partial line on any of the four streams is
   aborted. The neighbours' stream logic on ``hw_``, ``hr_``, ``mr_`` and ``mw_`` receives the same reset, discards its
   partial line and starts again at beat 0. ``hr_valid`` and ``mw_valid`` are low during the reset. A BIST run under
   way is abandoned, and both line counters return to 0. The ring node goes on working, and the ring's registers keep
   their values. After the reset the ``mclk`` side waits 40 ``mclk`` cycles before it takes a snapshot or raises its
   request, because the ``rclk`` side may still answer a request from before the reset and no snapshot bit may change
   while it can. It then fetches a fresh copy of the registers through the request/acknowledge loop and keeps
   ``hw_ready`` and ``mr_ready`` low until the copy arrives. A beat offered in the first cycle after the reset is held
   by its sender and taken once ready rises.

   Until the ``rclk`` side has loaded the first snapshot taken after the reset, reads of BIST, RAW_LINES and
   POISONED_LINES return a copy from before the reset. It is either the copy held when the reset began or the snapshot
   of a round that was open then, which the ``rclk`` side can still load after the reset. Each read takes all its bits
   from one snapshot as long as ``mclk`` runs at its grade's frequency and ``rclk`` between 75 MHz and 125 MHz, or
   between 84 MHz and 125 MHz in the 900 MHz grade. With a slower ``rclk`` the 40-cycle wait can end while the ``rclk``
   side can still capture, and a read can return bits of two snapshots. The first new copy is loaded within the time
   given in the table below, and its counts are 0, because no line can finish before the readies rise. The bounds of
   "Registers" hold again for every read whose data word is sampled at or after the edge that loads it.

``rrst_n`` alone
   The ring node goes on working until the falling ``rrst_n`` has passed its two-flop synchronizer. A frame whose header
   is sampled before the first ``rclk`` edge that sees ``rrst_n`` low is handled in full. A frame whose header is
   sampled at that edge leaves as its header alone, marked done if it was addressed to this node, because its data
   word arrives once the node is in reset. A lone header is followed by an idle cycle, so the nodes downstream pass it
   on alone and pair the next words correctly. The ring's controller treats a header without its data word as a failed
   access and repeats it. Words sampled later are lost until the release.
   The registers return to their reset values, and a BIST request that has not yet reached ``mclk`` is dropped. Traffic
   on the four streams goes on. The ``mclk`` side takes the default values with the next copy of the registers, and
   lines started after that are coded with them. A BIST run already under way on ``mclk`` finishes normally. Ring
   words are lost while ``rrst_n`` is low and for the first cycles after it is released, as given in the table below.
   The node's input flops sample every cycle, but its logic stays in reset until the release has passed the two-flop
   synchronizer. A frame whose header is sampled at the first edge that sees ``rrst_n`` high is dropped whole, and its
   data word is never taken as a header. A header sampled one edge later is answered. When the release falls in the
   first synchronizer flop's setup window, one more cycle can be lost.

   The line counters are on ``mclk``, so they go on counting, but the ``rclk`` side's copy of them is cleared. The
   first snapshot that the ``rclk`` side loads after the release can be older than the reset, so it is dropped, and
   RAW_LINES and POISONED_LINES read 0 until the second, within the time given in the table below. For every read
   whose data word is sampled at or after the edge that loads the second snapshot, they return the counts since the
   last reset of ``mclk`` within the bounds of "Registers".

.. table:: Cycles after reset

   ==================================================================  ===============================================
   Event                                                               Cycles after the release
   ==================================================================  ===============================================
   ring words lost after ``rrst_n`` is released (``rclk``)             1 or 2
   RAW_LINES and POISONED_LINES read 0 after ``rrst_n`` (``rclk``)     at most 10
   first copy loaded on ``rclk`` after ``mrst_n``                      at most 44 ``mclk`` and 4 ``rclk`` cycles,
                                                                       under 11 ``rclk`` cycles at either grade
   ==================================================================  ===============================================

Scan
----

In scan shift ``scan_en`` is high and both clocks run at 10 ns. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. The scan flip-flops have only an inverted output, so a chain inverts where it has an odd number of
inverting stages, which the layout decides. The ring's registers end chain 7 behind a lockup latch. ``scan_en`` also
holds every clock gate open. In functional mode ``scan_en`` is low and ``scan_out`` carries no function.
