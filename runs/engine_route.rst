Engine floorplan, clock tree and routing
========================================

The trial of :doc:`engine_cts_route_trial` overflowed global routing and
missed clock slew. This run changed the engine floorplan and the clock
tree stage, and took the engine through global and detailed routing.
Commit 23bd526 reproduces the final run. The figures below are at the slow corner with placement parasitics unless a
row says otherwise; every path through an SRAM rests on the macros'
typical-only views.

Floorplan
---------

The macros block M1 to M4, and M5, the engine's top layer, runs north to
south. A macro is therefore a wall to every east-west wire, and each
floorplan was judged by global routing of the placed engine.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - Floorplan
     - Overflow
     - M2
     - M3
     - M4 + M5
   * - grid buffers side by side, 12 um channel (earlier trial)
     - 12,841
     - 7,897
     - 3,325
     - 1,619
   * - one grid buffer in the north-west corner, one set into the south half
     - 16,569
     - 9,294
     - 4,943
     - 2,332
   * - grid buffers stacked on the west edge, corr buffers stacked at the centre
     - 2,651
     - 1,251
     - 1,108
     - 292
   * - grid buffers stacked on the west edge, corr buffers on the north and south edges
     - 0
     - 0
     - 0
     - 0

With a grid buffer set into the south half, the overflow ran the length
of its column: the cells west of it could reach the rest only around its
north end. With the corr buffers stacked at the centre, it gathered in
the 4 um of rows between them, through which the correlator's results
and the lanes' reads crossed the corr buffer column. With the corr
buffers on the north and south edges the middle of the column is open.

Stacking the grid buffers on the west edge first failed the grid stage,
since the M5 straps over them met no cell rows:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_1_2_Left_632/VDD at location (19.872um, 1.350um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rows between the two buffers now keep a halo of one row above and
below each macro (0.27 um, 2 um at its sides), and the SRAM grid's halo
leaves their rails, so those rows join the straps to the rest of the grid.
A soft blockage at half density keeps the first 6 um east of the grid
buffers' pins clear for their escape.

Clock tree
----------

The earlier tree hung a subtree of 100 to 500 registers under each of the
27 clock gates, and the tree builder put the gates on a branch of their
own that it did not balance with the free registers. Each gate is now
cloned beside every group of at most 16 registers within 16 um, the
clones drive their registers directly, and the tree is built on the clock
port's net alone with gates and free registers as sinks of one tree
(``-no_insertion_delay``). The clones of a gate share its enable, which
is fanned out by a buffer tree by location: left to repair_design, the
enable nets became chains of a dozen buffers and the gates missed setup
by 430 ps. Trials on the earlier placement:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - WNS (ps)
     - Hold (ps)
     - Skew TT (ps)
     - Register clock-pin slew TT (ps)
   * - gates with subtrees (earlier trial)
     - -107.5
     - -114.6
     - 112
     - 87
   * - clones of 16, gates on their own branch
     - -91.6
     - -96.4
     - 95
     - 79
   * - clones within 16 um, one tree, enable trees
     - -45.3
     - -50.2
     - 69
     - 32

These are before setup and hold repair. On the new floorplan, the tree
stage cloned 601 gates, and repair then inserted 1,183 hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock tree stage
     - WNS (ps)
     - Hold (ps)
     - TNS (ps)
   * - before repair
     - -19.3
     - -31.9
     - -94.1
   * - after repair
     - +1.8
     - +5.8
     - 0

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - SRAM lead (ps)
     - Register clock-pin slew (ps)
     - Largest tree slew (ps)
   * - slow
     - 375.5
     - 98.6
     - 34.9 to 46.7
     - 53.0
     - 149.8
   * - typical
     - 264.2
     - 73.7
     - 11.8 to 27.1
     - 34.2
     - 137.4
   * - fast
     - 202.8
     - 59.8
     - 1.9 to 18.4
     - 25.1
     - 132.9

The largest tree slew is at the input of an SRAM branch buffer, which is
placed at the SRAM's pins and fed from a tap further up the tree.

Routing
-------

The first route of the new floorplan came out with 0 router violations,
but extracted timing read -509.1 ps of setup and -191.9 ps of hold. Some
registers were clocked at 558 ps where their neighbours were at 270 ps.
Each SRAM branch buffer stood at its SRAM's pins and hung on an upper net
of the tree, whose wire it stretched across the engine:

.. code-block:: text

   clknet_2_0_0_clk   hpwl 198.5 um   46.3 fF   7,770 ohm (extracted)

The branch buffers now stand at the driver of the net they tap and drive
the wire to the SRAM themselves, and the tree builder estimates clock
wires on M4 rather than M5. Global routing then read -304.1 ps, from data
nets of the south band that the south corr buffer, flush with the south
edge, sent round its north end:

.. code-block:: text

   report_desc[4]   hpwl 48.4 um   guides 252 um   8.4 fF placed, 42.2 fF routed

The south corr buffer now stands 12 um above the south edge. The global
route stage also repairs setup on the routed wires' parasitics before its
incremental reroute. Hold repair there made no progress in eight minutes
on about 900 endpoints and was taken out.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Stage of the final run
     - WNS (ps)
     - Hold (ps)
     - TNS (ps)
     - Overflow or markers
   * - clock tree, after repair (placement parasitics)
     - +0.7
     - +6.9
     - 0
     - n/a
   * - global route, before repair
     - -325.3
     - -82.9
     - n/a
     - 0
   * - global route, after setup repair and reroute
     - -217.1
     - -84.6
     - -64,710
     - 0
   * - detailed route, extracted
     - -195.8
     - -66.2
     - -83,638
     - 0

Setup repair had brought global-route WNS to -89.6 ps, and the reroute of
the 2,500 nets it changed gave back most of that. Detailed routing took
1,072 s on 8 threads and left no marker. The final engine has a design
area of 17,499 um2 at 60% utilization.

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - SRAM lead (ps)
     - Register clock-pin slew (ps)
     - Largest tree slew (ps)
   * - slow
     - 389.6
     - 286.4
     - -19.6 to 90.9
     - 52.3
     - 298.5
   * - typical
     - 287.1
     - 253.5
     - -35.1 to 68.8
     - 34.5
     - 286.3
   * - fast
     - 229.1
     - 230.0
     - -39.3 to 55.9
     - 26.0
     - 286.1

The skew comes from the nets between the tree's last level and its leaf
buffers. They reach a dozen leaf buffers over about 100 um, and the router
took them on M2 and M3 as well as M4 and M5:

.. code-block:: text

   clknet_5_5__leaf_clk   hpwl 107.9 um   13 pins   guides M4 100 M5 60 M2 25 M3 3 um   36.9 fF   5,294 ohm

Sign-off run
------------

``signoff run signoff/pucch_engine.toml`` on the routed engine (commit
23bd526, 33 minutes on six cores) passed equivalence with the synthesized
netlist, the comparison with the RTL (191 of 24,101 points rest on random
runs), gate-level simulation of every bench run, crossings, placement,
macros, grid, routing, antennas, power (61.7 mW), DRC, LVS, corners,
parasitics, the constraint checks, coverage and mutants. Against the
engine's figures it still misses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Figure
   * - slack
     - setup -195.8 ps at SS (1,658 of 16,849 endpoints); hold -25.0 ps at
       SS, -44.1 ps at TT and -66.2 ps at FF (524 endpoints, most at the
       corr buffers' data inputs)
   * - clocks
     - port-register skew 54.7 ps at SS and 43.8 ps at TT, against 40.7 ps;
       clock-pin slew passes
   * - electrical
     - 230 pins over their slew limit at SS, worst 4.84 ns at the clock
       gates' scan enable buffers; ``scan_en`` loaded with 504 fF in shift
   * - ir
     - VSS drops 0.79% (5.54 mV) at the 1,008 feed points under the top's
       grid, against the engine's 0.6%; VDD is within it
   * - structure
     - five report bits that the engine leaves constant, now listed under
       ``[[allow]]`` with their reason (not rerun)

The record check fails because the routed figures are not yet recorded in
``runs/signoff.csv``; they will move with the next engine run.

Next
----

* clock nets held to M4 and M5 with a non-default rule, and the tree's
  last level built with shorter nets to its leaf buffers, judged on
  global-route parasitics before detailed routing;
* the correlator's placement density, whose detours hold most of the
  setup miss;
* the remaining setup and hold misses by repair on the routed database,
  as a scripted stage;
* the clock gates' scan enable buffers, which the tree stage hung straight
  on ``scan_en`` (504 fF on the port in shift, 4.8 ns of slew at the
  buffers): the stage now builds them as a tree by location, checked on
  the placed engine (857 SE pins on 166 buffers) but not yet routed.
