Engine tree buffers at their sinks, scan enable port buffers, SLVT bound
=======================================================================

The engine of :doc:`engine_clock_balance` still lost its worst paths to
clock skew. The tree builder had left fifth-level buffers on the far edge
of the south corr buffer SRAM, 50 to 77 um from their leaves. This run
moves every tree buffer above the leaves to its sinks, gives each scan
enable tree a buffer at the port, and bounds the SLVT share in the repair
stage. Commit 9185014 reproduces the clock tree, global route, detailed
route and routed database. Figures are at the slow corner unless a row
says otherwise, and every path through an SRAM rests on the macros'
typical-only views.

Causes
------

Position of each tree buffer against the centroid of the pins that it
drives, on the clock stage's database of :doc:`engine_clock_balance`
(``clkbuf_5_*`` are fifth-level buffers, which drive leaf buffers):

.. code-block:: text

   clkbuf_5_5__f_clk   at (95.0,51.0)   centroid (39.7,73.2)   77.4 um away
   clkbuf_4_3_0_clk    at (94.4,29.2)   centroid (68.6,69.8)   66.5 um
   clkbuf_5_0__f_clk   at (86.9,10.8)   centroid (35.5,7.2)    55.1 um
   clkbuf_5_1__f_clk   at (94.4,26.5)   centroid (43.1,27.3)   52.2 um
   clkbuf_5_4__f_clk   at (94.4,53.7)   centroid (44.9,52.5)   50.8 um

The SRAM spans x = 59.1 to 92.3 um and y = 13.1 to 59.9 um. The H-tree's
branch points fell on it, and legalization moved the buffers to its east
edge. The engine's VSS drop hotspot of the sign-off run on that engine
was at ``clkbuf_5_1__f_clk``, with the stacked buffers.

The tops of both scan enable trees, the flops' and the clock gates',
hung on the ``scan_en`` port's net. That net spans the engine, so the
sign-off run saw up to 0.709 ns of slew at their inputs (limit 0.32 ns).

Setup repair swaps cells to SLVT with no bound, and the repair stage of
:doc:`engine_clock_balance` left 29.4% of the cells SLVT (specification:
28% at most, Vt mix).

Changes
-------

* ``flow/clock_balance.tcl``, ``clock_relocate_tree``, called by the
  clock stage right after the tree builder and before the leaf balance.
  Each buffer that drives other tree buffers moves to the centroid of the
  pins that it drives, deepest level first, so that a parent sees its
  children where they end up. A centroid inside a macro moves out to the
  macro's nearest edge, 1 um clear. Buffers closer than 5 um stay. It
  moved 31 buffers, the farthest by 76.4 um.
* ``flow/cts.tcl``: a BUFx12f at the ``scan_en`` port for each of the two
  scan enable trees (5 and 2 loads).
* ``flow/eco.tcl``: after hold repair, SLVT cells whose worst setup slack
  at the slow corner is over 60 ps go back to the LVT flavour of the same
  layout, most slack first, in rounds with timing updated between them,
  until 27.5% of the cells are SLVT. Tried on the repaired engine of
  :doc:`engine_clock_balance`, it took the share from 29.4% to 27.5% in
  five rounds, and the worst path at either corner did not move
  (-105.97 ps at the slow corner). In that session ``report_worst_slack``
  read -682 ps after the swaps while a path search at each corner found
  nothing under -106 ps, so the stage reports slack from path searches.

Clock tree
----------

.. list-table:: ``scripts/clock_report.py`` on the clock stage's database, placement parasitics (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Skew, before (commit e3df552)
     - 54.9
     - 57.5
     - 59.3
   * - Skew, this run
     - 50.3
     - 35.0
     - 27.6
   * - Insertion, this run
     - 403.3
     - 281.9
     - 214.4
   * - SRAM lead, this run
     - 27.2 to 42.8
     - 12.8 to 24.5
     - 3.5 to 17.2
   * - Largest tree slew, before and this run
     - 198.5, 92.6
     - 190.4, 85.1
     - 193.2, 83.5

The leaf balance needed 846 delay buffers (1,102 before), for group means
of 393.8 to 436.2 ps against a target of 407.6 ps after four rounds.

.. list-table:: ``scripts/clock_report.py`` on ``routed.odb`` and its SPEF (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Skew, before (commit e3df552)
     - 155.9
     - 149.8
     - 145.1
   * - Skew, this run
     - 165.0
     - 135.5
     - 116.4
   * - Insertion, this run
     - 416.2
     - 298.2
     - 232.1
   * - SRAM lead, this run
     - -28.6 to 70.6
     - -30.1 to 53.0
     - -33.6 to 42.7
   * - Register clock-pin slew, this run
     - 53.2
     - 35.0
     - 26.4
   * - Largest tree slew, before and this run
     - 395.0, 203.1
     - 390.1, 194.2
     - 400.4, 190.6

Routed skew is still three times the estimate at placement. The 850
latest of the 7,530 registers (over 470 ps at the slow corner, mean
416.2 ps) sit below ``clkbuf_2_0_0_clk``: its net to four fourth-level
buffers takes 89.8 ps once extracted, and the level-5 net below it
another 57.7 ps. A second balance on extracted parasitics, in the repair
stage, is the next step; it was not tried in this run.

Timing by stage
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Markers
   * - clock tree, before repair (placement parasitics)
     - -55.1
     - n/a
     - -61.4
     - n/a
   * - clock tree, after repair (before: +1.2, +8.2)
     - +0.5
     - 0
     - +8.8
     - n/a
   * - global route, before repair (before: -238.5)
     - -224.9
     - n/a
     - -43.0
     - 0 overflow
   * - global route, after repair (before: -202.4, -62,924)
     - -92.7
     - -32,337
     - -73.2
     - 0 overflow
   * - routed, extracted (before: -232.2, -109,230, -72.1 at FF)
     - -118.2
     - -52,086
     - -52.7; -61.2 at FF
     - 0

Detailed routing took 1,223 s on eight threads (16 min 57 s in the
router) and left no marker. The routed engine has 85,320 cells, 28.0% of
them SLVT (23,849), and a design area of 17,461 um2 at 60%. Setup at the
fast corner is +134.9 ps. 1,305 endpoints fail setup at the slow corner,
and 431 fail hold at the fast corner.

Repair stage: stopped in detailed routing
-----------------------------------------

``eco.tcl`` ran on ``routed.odb`` and its SPEF on eight threads. Repair
on the global route of the changed nets and the extracted parasitics of
the rest reached:

.. code-block:: text

   slvt round 0: 25827 of 87183 cells (29.62%), 1852 over
   slvt round 5: 23975 of 87183 cells (27.50%), 0 over
   slack repaired slow setup: worst -38.3 ps, total -4025.5 ps, 395 endpoints
   slack repaired slow hold: worst 33.4 ps, total 0.0 ps, 0 endpoints
   slack repaired fast setup: worst 168.5 ps, total 0.0 ps, 0 endpoints
   slack repaired fast hold: worst -9.6 ps, total -13.8 ps, 2 endpoints
   cells: 85326 before, 87189 after, 1866 added, 3 removed, 136 resized,
          3777 swapped to another threshold voltage

The full detailed route on the kept guides did not converge. Markers
after each pass:

.. code-block:: text

   18010 3177 2127 455 308 261 245 220 208 208 190 143 105 105 72 64 64
   308 97 93 93 50 50 50 737 168

Passes grew from seconds to ten minutes, and the remaining markers
(shorts, end-of-line keep-outs and spacing on M2 to M4) all lay within
x = 55 to 60 um, y = 55 to 65 um, round the north-west corner of the
south corr buffer SRAM, where the routes along its west edge turn. The
run was stopped in the 27th pass, after 75 minutes in the router, so
there is no ``final.odb`` of this engine. The repair stage on the engine
of :doc:`engine_clock_balance` had routed clean in 1,599 s; this one
added 1,866 cells against 1,372, for 431 hold endpoints at the fast
corner against 287. Why the router stalled at that corner was not found
in this run. The routed database is therefore the engine's sign-off
database of this run (``-D stage=routed``).

A second try rerouted only the nets whose pins had changed or moved
(``ECO_REROUTE=changed``; repair then ran as before, 3,747 such nets).
Twice the kernel killed it for lack of memory while other runs shared the
machine, the second time 30% into the router's first pass, at 14.4 GB and
7,248 markers so far. It was not judged, and the stage keeps its full
reroute.

Sign-off
--------

``signoff run signoff/pucch_engine.toml -D stage=routed --record`` ran in
full on the routed database, with eight jobs, in about 29 minutes. 24
checks passed, among them drc, lvs, equiv, rtl, gatesim, mutants,
coverage, bench, routing, grid, macros, power and parasitics. The verdict
was SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL pucch_engine (not signed off): 24 passed; failed: ir, clocks,
   record; open: slack, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

* ir and record failed only because their pending rows had become stale,
  and the rows are removed. Static drop is now within the engine's share
  of 0.6%: VDD 0.487% and VSS 0.578% (4.05 mV), both worst at the lane 1
  metric SRAM (167.5, 63.4 um). The hotspot at the stacked tree buffers
  (VSS 0.603%) is gone. The run wrote its figures to ``runs/signoff.csv``
  (power 63.3 mW, setup -0.118 ns, hold -0.061 ns).
* clocks: the port registers' clock arrivals spread by 50.5 ps at the slow
  corner, over the 40.7 ps allowed (30 of 217 registers), and by 40.72 ps
  at typical (one register). The check passed on the engine of
  :doc:`engine_clock_balance`. It is listed in pending.
* slack and electrical stay open with the figures above. The slew misses
  are on data nets that the repair stage would buffer (worst 0.579 ns at
  ``u_correlator/_56483_/A``) and on the flops' scan enable tree from the
  stitch stage (0.466 ns at typical); the clock gates' enable tree with
  its new port buffer is no longer among them.

The same run again, with the pending list brought up to date and without
``--record``, on six jobs in about 40 minutes (while other runs shared the
machine):

.. code-block:: text

   SIGNOFF OPEN pucch_engine (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults

Every miss is now on the pending list, and ir and record pass.

The scan shift simulation (``scripts/scan_shift.py``) passed on the routed
netlist: four chains of 1,882 and 1,883 flops, each flushed in order.
