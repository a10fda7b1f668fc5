r02-place: first placement and the early grid estimate
=======================================================

The RTL of commit ``3ad1b18`` was synthesized (49,276 cells, 9,848 registers) and taken through floorplan, scan swap,
global placement, scan stitching and detailed placement on the 200 um by 100 um outline, at 1.25 ns from the start.

Timing
------

Setup at the slow corner, with ideal clocks, 35 ps of uncertainty and 5% derates, is met with 67.2 ps to spare, and
no path fails (TNS 0). The worst hold slack before any repair is +7.8 ps. The five worst setup paths all lie in the
parser, from its window registers to its one-hot position register and to the group's offset registers::

   Startpoint: u_dcp_parse.window[0][51]$_DFFE_PP_
   Endpoint: u_dcp_parse.position[1]$_SDFFE_PP0P_
    112.02  112.02 v u_dcp_parse.window[0][51]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...
      0.02 1118.17 v u_dcp_parse.position[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
             67.24   slack (MET)

The path is the length decode at each offset followed by four shift-and-OR code steps, 23 cells deep. It is inside the
target for this stage (within 5% of the period), so no RTL change followed. The next worst group is the ring's outputs,
with over 4.5 ns to spare on ``rclk``.

Floorplan and placement
-----------------------

.. list-table:: Placement figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 200 x 100 um, core 197.84 x 97.84 um
   * - Utilization
     - 52.4% (the 48% target is set at RTL freeze)
   * - Scan chains
     - eight, 1,231 to 1,232 flip-flops each, the ring's registers last in chain 7
   * - Congestion
     - the trial route's report lists no congested area
   * - Run time, netlist to placed design, 4 threads
     - 77 s

Grid estimate
-------------

The static drop was estimated on the placed design with one feed point at each bump, 60 mW of peak power (3 mW per
macro, the rest spread over the cells by area) and 0.7 V. The estimate uses the placement tool's grid resistances with
M8 and M9 set to the extraction rules' values, so it is not sign-off's figure::

   peak 60.0 mW, 8 macros at 3.0 mW, 51773 cells, supply 0.70 V
   VDD worst drop 12.34 mV, 1.76% of the supply
   VSS worst drop 12.21 mV, 1.74% of the supply

Both rails are inside the specification's 2.4% at the workload's power, with about a quarter of the budget left.

Not checked here
----------------

The clock tree, routing, extraction, the fast corner and sign-off's own power and drop checks have not run on this
design yet.
