Cattolica-LCE integration notes
===============================

The lane is delivered as a hard block of 197.64 um by 98.82 um with a power grid up to M9. Its signal pins are on
the north and south edges, its supply lands on the M9 straps under eight flip-chip bumps, and Liberty models give its
timing at each corner in the functional and the scan shift mode. What the lane does at each port is specified in
"Cattolica-LCE interface". These notes give what you need to place the block in a chip, connect it and test it.

You build the views from a checkout with ``make views``, which first builds the layout if it is out of date. The
block's outline, pins, grid and macro placement have stayed the same since release 1.1, and its LEF pins are those of
every release since. The layout holds 1,044 spare cells in 53 clusters for later metal-only fixes ("Cattolica-LCE lane
plan", section "Spare cells for metal-only fixes (release 1.3)"). They are in the GDS and in the netlist view, named
``spare_<cluster>_<function><n>``, every input tied to their cluster's tie cells and every output unconnected; nothing
outside the block connects to them, and the views' timing is unchanged by them.

Speed grades
------------

One layout serves two speed grades of the controller: ``mclk`` at 800 MHz (1.25 ns, DDR5-6400) and at 900 MHz
(1.111 ns, DDR5-7200). The layout, netlist, abstract, parasitics, grid, pins, scan chains and shift models are the same
for both. The functional timing models, the constraint views and the IR reports come in one set for each grade:

.. list-table:: Views for each grade
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - 800 MHz grade (configuration ``lce``)
     - 900 MHz grade (configuration ``lce_900``)
   * - Timing model, functional
     - ``lce_slow.lib``, ``lce_fast.lib``
     - ``lce_900_slow.lib``, ``lce_900_fast.lib``
   * - Constraints
     - ``lce_func_ss.sdc`` to ``lce_func_ff.sdc``, ``lce_shift_ss.sdc`` to ``lce_shift_ff.sdc``
     - ``lce_900_func_ss.sdc`` to ``lce_900_func_ff.sdc``, ``lce_900_shift_ss.sdc`` to ``lce_900_shift_ff.sdc``
   * - IR drop
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``, ``ir_bumps.txt``
     - ``ir_900_VDD.rpt``, ``ir_900_VSS.rpt``, ``ir_900_bumps.txt``

Use the set of the grade that your chip runs. The port budgets outside are the same at both grades (see "Clocks and
resets" below), so at 900 MHz the block keeps less of each port path for itself. Each view's first line names its
mode, corner and ``mclk`` period. In ``constraints/`` the functional constraints read the period from
``LCE_MCLK_PERIOD`` (in ps), which each sign-off configuration sets, and derive every bound of one ``mclk`` period
from it. The shift constraints don't depend on the grade, so the shift views of both grades are equal apart from their
first line.

Views
-----

.. list-table:: Hand-off views in ``build/views/``
   :header-rows: 1
   :widths: 16 24 26 34

   * - Deliverable
     - File
     - Make target
     - Contents
   * - Layout
     - ``lce.gds``
     - ``make view-gds``
     - routed layout with the kit's cells merged in, and the register-file macros as empty cells for you to replace
       with the memory's layout
   * - Final netlist
     - ``lce.v``
     - ``make view-netlist``
     - netlist of the routed layout without taps and fillers
   * - Abstract
     - ``lce.lef``
     - ``make view-lef``
     - outline, signal pins on M5 and M7, VDD and VSS on M9 at the bump landings, and M1 to M9 blocked over the
       outline
   * - Timing model, functional
     - ``lce_slow.lib``, ``lce_fast.lib``; ``lce_900_slow.lib``, ``lce_900_fast.lib``
     - ``make view-lib-slow``, ``make view-lib-fast``
     - functional mode at SS, 0.63 V, 100 C and at FF, 0.77 V, 0 C, for each grade
   * - Timing model, scan shift
     - ``lce_shift_slow.lib``, ``lce_shift_fast.lib``
     - ``make view-lib-shift-slow``, ``make view-lib-shift-fast``
     - scan shift mode at the same two corners
   * - Parasitics
     - ``lce_slow.spef``, ``lce_fast.spef``
     - ``make view-spef``
     - parasitics extracted from the routed layout with the platform's wire and via resistances
   * - Constraints
     - ``lce_func_ss.sdc``, ``lce_func_tt.sdc``, ``lce_func_ff.sdc``, ``lce_shift_ss.sdc``, ``lce_shift_tt.sdc``,
       ``lce_shift_ff.sdc``; the same with ``lce_900_`` for the 900 MHz grade
     - ``make view-sdc``
     - constraints of the functional and the scan shift mode at SS, TT and FF as plain SDC, with the reference pin of
       each port budget written out, for each grade
   * - Pin order
     - ``pins.txt``
     - ``make view-pins``
     - name, edge, layer and position of each signal pin
   * - Grid specification
     - ``grid.txt``
     - ``make view-grid``
     - straps of each grid layer and the bump landings, as built
   * - Scan chains
     - ``scan_chains.txt``
     - ``make view-scan``
     - length and polarity of each chain, traced in the final layout
   * - IR drop
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``, ``ir_bumps.txt``; ``ir_900_VDD.rpt``, ``ir_900_VSS.rpt``, ``ir_900_bumps.txt``
     - ``make view-ir``
     - static IR drop of each supply net, and the current that each bump brings in, at each grade's workload, from
       the last ``make signoff``, which runs this target itself

Each Liberty model is written in a session that has only its own corner's libraries and parasitics loaded, so that the
fast model carries the fast clock-to-output. The constraints read for it leave out ``set_driving_cell``, which would
otherwise add the driving cell's delay on the clock port to every arc.

OpenROAD extracts the SPEF views from the final DEF with the platform's RC settings, via resistances included, because
the router's own extraction ignores via resistance. The kit's extraction rules hold a single model, so the two SPEF files
are equal.

Use the constraint views in ``build/views/`` for a top-level integration, and the files in ``constraints/`` for the
block's own sign-off. The files in ``constraints/`` budget each port from the register clock pin nearest the mean clock
arrival, which a helper of the sign-off command finds once the clock tree is built. They keep the helper because the
sign-off command uses it, so they load only where the sign-off command is installed. ``make view-sdc`` sources them on
the final layout once for each mode and corner, in a session that has only that corner's libraries and parasitics
loaded, as sign-off does. The pin that the helper gives each clock is then written into every port delay of that
corner's view. The views contain no ``source``, no procedure and no test of the clock tree, and they propagate the
clocks.

There is one constraint view for each corner because the register clock pin nearest the mean arrival is not the same
at SS, TT and FF. The cells and wires of the clock tree scale differently between corners, so the order of the
arrivals at the registers changes. A top-level scenario loads the view of its own mode and corner, for example
``lce_func_tt.sdc`` for functional timing at TT. The first line of each view names its mode and corner, and the make
target, constraint file and database that wrote it.

The check of each constraint view reads it in OpenSTA with the final netlist, the slow SPEF view (the fast one at FF),
the kit's Liberty of its corner and the macro model, and nothing else. At that corner the worst setup and hold slack
must each be within 1 ps of the figures of the last ``make signoff`` of its grade, so you build the constraint views
after a sign-off run on the same layout. The check fails if the report of that run doesn't list the final DEF with the SHA-256
that the file has now, if the first line of the view names another mode or corner, or if reading the view gives a
warning or an error.

In shift mode ``scan_en`` holds every clock gate open through its SE pin. The kit's Liberty gives the clock gate's arc
from CLK to GCLK the condition ``(ENA) + (!ENA * SE)``, and with ``scan_en`` at 1 OpenSTA then passes no rising edge
through the gate, so the flip-flops behind it are left untimed. The shift check therefore reads a copy of the kit's SEQ
libraries in which the clock gates' arcs from CLK to GCLK have no condition, written by
``scripts/clock_gate_liberty.tcl``. Sign-off times the shift mode without that condition too. If you time the shift
mode at the top with the block's netlist, make the same change to the clock gate cells of your libraries. The
functional check reads the kit's Liberty unchanged.

Timing model
------------

The models ``lce_slow.lib`` and ``lce_fast.lib`` describe the functional mode at 800 MHz, and ``lce_900_slow.lib``
and ``lce_900_fast.lib`` at 900 MHz. Clock latency is included in every arc, since the clock trees of ``mclk`` and
``rclk`` are built inside the block. Note that the model leaves out the constraints that name a path by ``-to`` or
``-through``: the bound of one ``mclk`` period on ``scan_out`` (1,250 ps, or 1,111 ps at 900 MHz), the bounds between
``mclk`` and ``rclk``, and the hold false paths between them. Those paths lie inside the block or end at scan ports,
and sign-off times them at block level.

The shift models ``lce_shift_slow.lib`` and ``lce_shift_fast.lib`` are written in the same way from the scan shift
constraints. Their library names differ from those of the functional models, so you can load both modes at the top.
Note that they carry the same arcs as the functional models and nearly the same values. A Liberty model holds the
block's own delays and checks, which don't depend on the periods, port delays or exceptions of a mode, and the scan
flip-flop's checks on D and SI hold whatever ``scan_en`` is. The clock pins differ by under 1 ps, because every clock
gate is open in shift mode.

A model can't carry the following parts of the shift constraints, so the top must apply them itself.

.. list-table:: Shift constraints outside the models
   :header-rows: 1
   :widths: 30 35 35

   * - Constraint
     - In the model
     - At the top
   * - ``scan_en`` held at 1
     - ``scan_en`` has no check in either mode's model.
     - Hold ``scan_en`` at 1 in shift mode. To time the switch between shift and capture, use the block's netlist and
       parasitics.
   * - ``mclk`` and ``rclk`` at 10 ns from one source
     - Both clock pins are there, but the model can't relate them. ``scan_out[7]`` is timed from ``rclk`` and every
       other scan port from ``mclk``.
     - Create both clocks from one source and in phase, so that chain 7's output is timed within one period.
   * - ``mrst_n`` and ``rrst_n`` bounded to 10 ns without clock latency
     - Not carried. The model gives each reset a setup check against its clock at the first stage of its
       synchronizer.
     - Treat both resets as asynchronous, and bound the path to each pin to one shift period without clock latency.
   * - No hold check from ``mrst_n`` and ``rrst_n``
     - Carried in effect, since the model has no hold check on either reset.
     - Nothing more.
   * - Port delays of 4.0 ns from the mean register clock arrival
     - Not carried. The arcs hold the block's clock latency, and the budgets serve the block's own sign-off.
     - Time the real paths to and from the block's pins.
   * - Clock uncertainty of 35 ps for setup and 8 ps for hold
     - Not carried.
     - Set the top's own.

Clocks
------

You supply two clocks at the block's pins. The block builds both clock trees inside its outline.

.. table:: Clocks

   ========  ===================  ===========  ====================================================
   Clock     Functional period    Scan shift   Use
   ========  ===================  ===========  ====================================================
   ``mclk``  1.25 ns (800 MHz)    10 ns        datapath, line buffers and BIST; 1.111 ns (900 MHz) in the
                                               DDR5-7200 grade
   ``rclk``  8 ns (125 MHz)       10 ns        register ring and registers
   ========  ===================  ===========  ====================================================

In functional mode the constraints treat ``mclk`` and ``rclk`` as asynchronous. Each crossing between them passes a
two-flop synchronizer or the request/acknowledge loop of the registers, is bounded to one ``mclk`` period of the
grade (1,250 ps or 1,111 ps) and has no hold check. You can therefore take ``rclk`` from any source at any phase.

Run ``mclk`` at its grade's frequency and ``rclk`` at 125 MHz, or no slower than 75 MHz (84 MHz in the 900 MHz grade).
The copy loop's fixed waits are sized for these clocks. After a reset of ``mclk``, four ``rclk`` periods must fit in 43
``mclk`` cycles ("Cattolica-LCE lane plan", section "Resets and the copy loop"), which are 53.75 ns at 800 MHz and 47.8
ns at 900 MHz, so the ``rclk`` period may be at most 13.3 ns or 11.9 ns. With slower clocks a reset can make a register
read return bits of two snapshots, or leave the copy loop out of step until the next reset. A memory test runs at these
clocks, not at the 10 ns of scan shift.

The stream ports are timed on ``mclk`` and the ring ports on ``rclk``, with the outside budgets given in
"Cattolica-LCE lane plan", section "Timing budget". The outside budgets are the same at 900 MHz ("Cattolica-LCE lane
plan", section "Speed grade DDR5-7200").

In scan shift both clocks must come from one source at 10 ns, in phase at the pins of the block. The shift constraints
time them together, because chain 7 passes from ``mclk`` registers to ``rclk`` registers through a lockup latch. The
hold margins between the two clocks depend on their phase at the pins (+11.4 ps at FF from ``u_regs.ack`` into its
synchronizer in run ``r24-release-1.6``). Any delay of ``rclk`` behind ``mclk`` at the pins comes off that
margin.

Resets
------

The two domains have separate resets, active low and asynchronous at the pin. Inside the block each passes a
two-flop synchronizer on its clock and then resets the flip-flops of that domain synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Keep the clock running while its reset is low, since nothing is reset without
clock edges. The release may come at any time. A release inside the first synchronizer flop's setup window costs one
more cycle.

.. table:: Resets

   ==========  ========  ============================================================  ====================
   Reset       Clock     Resets                                                        Low for at least
   ==========  ========  ============================================================  ====================
   ``mrst_n``  ``mclk``  the four streams, the tracker, BIST, the line counters and      4 ``mclk`` cycles
                         the ``mclk`` copy of the registers
   ``rrst_n``  ``rclk``  the ring node, the registers and their copy of the BIST         3 ``rclk`` cycles
                         status and the line counts
   ==========  ========  ============================================================  ====================

The minimum low times are the shortest pulses that the bench applies. The synchronizer and the synchronous reset
need three edges in all. An ``rrst_n`` pulse of one or two ``rclk`` cycles is not allowed: at some phases of the copy
loop it leaves two requests in flight, and the loop then copies every 2 ``rclk`` cycles, with the snapshot reloading
while ``rclk`` can capture, until the next reset. The contents of the macros are not reset.

At power-up, hold both resets low with both clocks running, and release them in either order. The ``mclk`` side keeps
``hw_ready`` and ``mr_ready`` low until its first copy of the registers arrives. That copy comes through the
request/acknowledge loop, which runs only once ``rrst_n`` has been released as well.

Reset of ``mclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

A pulse on ``mrst_n`` empties both directions. Every line in the lane is lost, and a partial line on any of the four
streams is aborted. You must give the neighbours' stream logic on ``hw_``, ``hr_``, ``mr_`` and ``mw_`` the same
reset, and it must then drop its partial line and start again at beat 0. Otherwise the lane takes the rest of a host
or memory line as a new line, and all later lines are shifted. The ring's registers keep their values. The ``mclk``
side waits until the ring side can no longer answer a request from before the reset, then fetches a fresh copy of
them and raises the readies again.

RAW_LINES and POISONED_LINES count from 0 after the reset, but ring reads of them and of the BIST status return
values from before the reset until the first new copy reaches ``rclk``, a few ``rclk`` cycles after the release. The
new copy has counts of 0 and the BIST status of an idle lane. If you take differences of the counts, take your new
base from a read made after that copy has arrived. "Cattolica-LCE interface", section "Resets", gives the bounds in
cycles.

Reset of ``rclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

A pulse on ``rrst_n`` returns CTRL and BIST to their reset values while traffic on the four streams goes on. The
``mclk`` side takes the default ``packed_limit`` with its next copy of the registers, and a BIST run already under way
finishes. Ring words are lost while ``rrst_n`` is low and for one or two ``rclk`` cycles after the release. A frame
cut by the assertion leaves the node as its header alone. The ring controller must repeat any access whose header
comes back without its data word. "Cattolica-LCE interface", section "Resets", gives the exact edges.

The line counters are not reset and go on counting. RAW_LINES and POISONED_LINES read 0 for a few ``rclk`` cycles
after the release, as given in the same section, and then return the counts since the last reset of ``mclk`` again.
A 0 read in that time is not a count, so take your base for later differences from a read made after it.

Register ring
-------------

The ring is a chain of nodes on ``rclk``, one in each lane. Connect ``ring_out_valid`` and ``ring_out`` of each lane to
``ring_in_valid`` and ``ring_in`` of the next, and close the chain at the ring controller. Both ends of a connection
between two lanes are registers, so the wire needs no logic. The outside budget of the ring ports, 3.2 ns, covers the
upstream node's clock-to-output, the wire and the ``rclk`` skew between the two lanes.

A frame is two words on consecutive ``rclk`` cycles with valid high, a header and then a data word. The header holds
the access type, a done flag, a hop count and the register address. A lane takes a frame whose header has done low and
a hop count of 0, performs the access and sets done. Other nodes count the hop down. You address a lane by the number
of nodes that the frame passes before it. The ring has no ready, and frames may follow each other without a gap.
"Cattolica-LCE interface", section "Register ring", gives the header fields, the pairing of words into frames and the
delay through a node, and section "Registers" gives the registers.

Each lane counts the raw lines that it sends to memory in RAW_LINES (0x02) and the poisoned lines that it returns to
the host in POISONED_LINES (0x03). For the first node you read them with the headers ``0x0002`` and ``0x0003``, which
come back as ``0x4002`` and ``0x4003`` with the count in the data word. Both are 16-bit counters that wrap, are not
cleared by a read and ignore writes. A read returns the count from a copy a few ``rclk`` cycles old. The two registers
are read in separate frames, so a pair of reads can come from two different copies of the counts. If you take
differences, read each counter often enough that it can't wrap in between. "Cattolica-LCE interface", section
"Registers", gives the counting rule, the age of a read and the wrap time.

Memory test
-----------

You start the memory test, March C- over all eight macros at once, from the ring. It uses the BIST register at address
0x01. The frames below address the first node (hop count 0). For a lane further along the ring, put its hop count in
bits 13:8 of the header that you send. The header comes back with the hop count at 0.

.. table:: Ring frames of the memory test

   ====================  ===========  ===========  ===============  =============
   Access                Header sent  Data sent    Header returned  Data returned
   ====================  ===========  ===========  ===============  =============
   request a run         ``0x8001``   ``0x0001``   ``0xC001``       ``0x0001``
   read the status       ``0x0001``   any          ``0x4001``       status
   ====================  ===========  ===========  ===============  =============

A run goes as follows:

#. You send the request frame. Its header comes back with done set once the lane has taken the write.
#. The request reaches ``mclk`` with the next copy of the registers. The lane drops ``hw_ready`` and ``mr_ready`` for
   new lines, completes any line that has already begun, and waits until both directions have drained. The host and
   the memory must go on taking beats from ``hr_`` and ``mw_`` meanwhile, or the run never starts.
#. The lane runs March C- over all eight macros, which takes about 780 ``mclk`` cycles (just under 1 us), and then
   raises its readies again. Lines accepted before the request are delivered unchanged.
#. You send read frames until the status shows busy low and done high. Fail and the fail mask then give the result.

.. table:: BIST status

   =====  ==========  ========================================================================
   Bits   Field       Meaning
   =====  ==========  ========================================================================
   0      busy        high from the write that requests a run until the run has finished
   1      done        a run has finished since the last reset of either domain
   2      fail        at least one macro failed, valid while done is high
   7:3    unused      read 0
   15:8   fail mask   one bit a macro, high where the macro failed, valid while done is high
   =====  ==========  ========================================================================

A passing run reads ``0x0002``, and a run in which all eight macros fail reads ``0xFF06``. Poll on busy and not on done
alone, because done stays high from an earlier run while a new one is under way. A request made while busy is ignored,
and a reset of either domain clears done. The bit of each macro in the fail mask is given in "Cattolica-LCE
interface", section "Registers".

Scan
----

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out[7]`` comes from an ``rclk`` register, behind a
lockup latch. A chain inverts where it has an odd number of inverting stages, which depends on the layout, so read the
lengths and polarities from the scan chain view ``scan_chains.txt``.

``make view-scan`` traces the chains in the final layout. The first line of the file names the target and the
database, and each further line gives a chain's number, its ``scan_in`` and ``scan_out`` ports, its length in
flip-flops, its lockup latches, its inversions and its polarity. The chains are stitched by the layout's own script,
so the router holds no scan description and no scan DEF is written. The view check requires eight chains, each from
``scan_in[i]`` to ``scan_out[i]``, whose lengths add up to the scan flip-flops of the netlist view, less the unused
spare flip-flops (106), which are on no chain and no clock tree. A later fix that uses a spare
flip-flop stitches it into a chain, and names it in the list of used spares, ``eco/spares_used.txt``.

To enter scan shift, run both clocks from the common 10 ns source and raise ``scan_en``. ``scan_en`` selects the scan
inputs of the flip-flops and holds the clock gates open. The shift constraints time it as an ``mclk`` input with 4.0 ns
outside the block. Shifting loads all flip-flops, the reset synchronizers included. Pulse both resets after a scan
test, before the lane carries traffic again.

In functional mode, hold ``scan_en`` low. The functional constraints set it to 0, and ``scan_out`` carries no function.
``scan_in`` is never captured in this mode, and the functional constraints only bound it to one ``mclk`` period.

Pins and floorplan
------------------

The four data buses leave by the north edge in the order host write in, host read out, memory read in and memory write
out, each centred on one quarter of the edge, with pins 0.32 um apart that alternate between M5 and M7. The ring, scan,
clock and reset pins are on the south edge from 49 um, 1 um apart, and alternate between the same two layers. The
reasons for this arrangement are given in "Cattolica-LCE lane plan", section "Size and floorplan".

The block uses M1 to M7 for signals and M8 and M9 for its grid, so nothing at the top may route over it. The abstract
blocks all layers from M1 to M9 over the whole outline. Reach each signal pin from outside the outline on the pin's
layer, and keep top-level cells, fill and the top's grid off the outline.

Pin order file
~~~~~~~~~~~~~~

The pin order file lists one signal pin a line, west to east along each edge, 593 pins on the north edge and 55 on the
south edge. Lines that begin with ``#`` are comments, and the first of them names the script that wrote the file.
``flow/pin_order.tcl`` writes it from the die size (``make pins``), the layout places the pins from it, and the view
check holds the pins of the abstract to it. Inside a bus the handshake pins come first, then data, tag and beats,
each least significant bit first, and ``hr_poison`` comes last in its bus.

.. table:: Pin order file columns

   ========  ==================================================================================
   Column    Contents
   ========  ==================================================================================
   pin       port name, with the bit in brackets for a bus
   edge      ``north`` or ``south``
   layer     ``M5`` or ``M7``
   x_um      centre of the pin along the edge, from the block's lower-left corner, on a track of
             its layer
   y_um      98.820 on the north edge and 0.000 on the south edge
   ========  ==================================================================================

Supply
------

Supply enters only through the eight bumps, four for each net. Do not join the top-level grid to the block at its
edge. Each bump lands on the seven M9 straps under its 16 um pad, which the abstract shows as the net's pin shapes.
The sites are given in "Cattolica-LCE lane plan", section "Power". They lie on a 50 um grid whose first site is 25 um
in from the lower-left corner of the block. Place the block where the bump grid of the chip falls on them. The sites are
given for the block as drawn. In any other orientation, move them with the block and check their nets against the
chip's bump map.

The grid is specified in the same section of the plan, with its straps by layer, and is built by ``flow/grid.tcl``
and ``flow/bumps.tcl``. The grid specification view ``grid.txt`` lists it as built, read from the final layout. It
gives the supply (the kit's typical 0.70 V, at which sign-off measures drop) and the IR limit, then for each layer and
net the direction, width, gap between the VDD and VSS straps, pitch, first and last centre and count of the straps,
then the vias between each pair of layers, and last the landing of each bump with the M9 straps under its pad.
Lengths are in um from the lower-left corner of the block. The view check holds the straps and vias to the grid
script and every bump to its site.

``ir_bumps.txt`` gives the current that each bump brings in at the workload's power. The sign-off IR run reports no
current for each feed point, so the file sums the run's branch currents out of the M9 nodes that hold each bump's
feed points, which is the bump's current because M9 carries no cell load. The bumps of each net must together bring
the run's power over the supply, within 1%.

.. table:: Bump currents at 47.2 mW, run ``r12-closure-signoff``

   ======  ==========  ============
   Net     Site (um)   Current (mA)
   ======  ==========  ============
   VDD     (25, 25)    13.30
   VDD     (125, 25)   13.61
   VDD     (75, 75)    22.23
   VDD     (175, 75)   18.24
   VSS     (75, 25)    13.84
   VSS     (175, 25)   13.98
   VSS     (25, 75)    18.04
   VSS     (125, 75)   21.53
   ======  ==========  ============

The bumps of each net bring 67.38 mA together, against 67.43 mA from 47.2 mW at 0.70 V. The IR reports start from an ideal supply on
the straps under each pad. The drop in the bumps, the package and the supply network of the chip comes on top of
these figures.
