Engine clock balance, SRAM repeaters and repair after routing
=============================================================

The routed engine of :doc:`engine_route` missed setup by 195.8 ps, and
its worst path was all clock skew: the launch register was clocked
195 ps after the capture register. This run balanced the tree's leaves,
gave each SRAM branch a repeater at the macro, made the engine's pins one
M3 wire wide, and added a repair stage on the routed database. Commit
e3df552 reproduces it. Figures are at the slow corner unless a row says
otherwise, and every path through an SRAM rests on the macros'
typical-only views.

Causes
------

Gated registers trailed free ones. On the routed engine of
:doc:`engine_route`, at the typical corner:

.. code-block:: text

   gated 4406 registers  mean arrival 294.6 ps   clock gate input 264.6 ps
   free  3124 registers  mean arrival 230.1 ps   leaf buffer input 197.3 ps

The clones of the clock gates hang on the tree builder's leaf buffers
like registers, so a gated register sees one more cell and a longer
feed. 53 leaf buffers drove gates and registers side by side.

Each SRAM branch buffer stood at the driver of the net it tapped and drove
the wire to its macro alone, 46 to 172 um, which gave the SRAM clock pins
up to 465 ps of slew on placement parasitics.

Changes
-------

* ``flow/clock_balance.tcl``, called by the clock stage after the tree
  builder: a buffer that drives gates and registers gets a twin for the
  gates, each tree buffer that drives registers or gates becomes a group,
  and every group earlier than the 90th percentile of the groups' mean
  register arrival gets a chain of BUFx2 ahead of its buffer. Four rounds
  on placement parasitics brought the group means from 320.4-461.5 ps to
  403.6-454.3 ps against a target of 415.9 ps, with 1,102 delay buffers.
* A repeater at each SRAM's clock pin, fed by the branch buffer at the
  tap.
* Engine pins 0.018 um wide on M3, the one legal width below 0.09 um. With
  the 0.036 um pins the top's router found no planar access (DRT-0073),
  and with 0.018 um it found all 3,648 in a pin-access run on the placed
  top.
* ``flow/eco.tcl``: repair of the routed engine on its extracted
  parasitics, described in the flow's manual. The routed and filled
  database is now ``routed.odb`` and the repaired one ``final.odb``.

Two further changes were tried and taken out again. A non-default rule of
double width and spacing on the tree's nets above the leaves brought
global-route slack after repair to -97.9 ps (TNS -27,058 ps), but
detailed routing stopped at 105 markers that it could not clear, all
RECTONLY on the rule's nets: 0.036 um on M2 and M3 and 0.048 um on M4 are
not in the layers' width tables (0.024, 0.12, 0.216 um and up on M4).
With the rule on the 1,100 short nets inside the delay chains as well,
the incremental global route after repair ended congested (GRT-0116).
Leaf balancing a second time on global-route parasitics took setup from
-272.2 to -312.0 ps and hold from -15.4 to -42.5 ps, since it delayed
launching groups on the worst paths, and was taken out.

Clock tree
----------

.. list-table:: ``scripts/clock_report.py`` on the clock stage's database, placement parasitics (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Skew, before (commit 23bd526)
     - 126.8
     - 106.5
     - 94.9
   * - Skew, this run
     - 54.9
     - 57.5
     - 59.3
   * - Insertion, this run
     - 412.9
     - 291.2
     - 223.3
   * - SRAM lead, this run
     - -4.0 to 36.1
     - -5.4 to 22.0
     - -6.0 to 14.3
   * - Largest tree slew, before and this run
     - 379.3, 198.5
     - 365.1, 190.4
     - 357.7, 193.2

.. list-table:: ``scripts/clock_report.py`` on ``routed.odb`` and its SPEF (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Skew, before (commit 23bd526)
     - 286.4
     - 253.5
     - 230.0
   * - Skew, this run
     - 155.9
     - 149.8
     - 145.1
   * - Insertion, this run
     - 425.1
     - 305.7
     - 239.1
   * - SRAM lead, this run
     - -37.4 to 62.8
     - -36.4 to 46.6
     - -34.1 to 36.8
   * - Register clock-pin slew, this run
     - 53.0
     - 35.4
     - 27.9
   * - Largest tree slew, this run
     - 395.0
     - 390.1
     - 400.4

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
   * - clock tree, after repair (placement parasitics)
     - +1.2
     - 0
     - +8.2
     - n/a
   * - global route, before repair (before: -325.3)
     - -238.5
     - n/a
     - -42.6
     - 0 overflow
   * - global route, after repair (before: -217.1)
     - -202.4
     - -62,924
     - -75.1
     - 0 overflow
   * - routed, extracted (before: -195.8, -83,638, -66.2 at FF)
     - -232.2
     - -109,230
     - -10.7; -72.1 at FF
     - 0
   * - repair stage, extracted
     - -106.0
     - -66,600
     - +20.5; -7.3 at FF
     - 0

Detailed routing took 1,292 s on eight threads. The routed engine has
86,019 cells, 27.0% of them SLVT, and a design area of 17,505 um2 at 60%.

Repair on the routed database
-----------------------------

``eco.tcl`` ran once on ``routed.odb`` and its SPEF, on eight threads, in
2,977 s. On the global route of the nets it changed and the extracted
parasitics of the rest, repair reached -48.7 ps of setup at the slow
corner (993 endpoints) and met hold at both corners with 10 ps of margin.
It added 1,372 cells, removed 1, resized 196 and moved 2,378 to another
threshold voltage. The full detailed route on the kept guides took
1,599 s and left no marker. Extracted again, setup gave back 57 ps:

.. code-block:: text

   slack slow max: worst -106.0 ps, total -66599.8 ps, 1737 failing endpoints
   slack slow min: worst 20.5 ps, total 0.0 ps, 0 failing endpoints
   slack fast max: worst 153.3 ps, total 0.0 ps, 0 failing endpoints
   slack fast min: worst -7.3 ps, total -279.5 ps, 88 failing endpoints

The full reroute moved clock wires too: skew on ``final.odb`` and its SPEF
is 173.3, 166.2 and 161.1 ps at the slow, typical and fast corners (155.9,
149.8 and 145.1 before), with an insertion delay of 425.1, 306.0 and
239.5 ps, which ``insertion.txt`` hands to the top.

The repaired engine has 87,390 cells at 61%, and its SLVT share is 29.4%,
over the 28% of the specification: setup repair swapped cells to SLVT
with no bound on the share. The clock gates' scan enable buffers still
see up to 712 ps of slew at the slow corner (limit 320 ps), since their
tree hangs on the ``scan_en`` port's net and repair does not buffer it.

The worst routed path is still clock skew, from a cause that the
balancing cannot see. Two of the tree builder's fifth-level buffers stand
at x = 95 um, east of the corr buffer, while their leaf buffers lie at
x = 20 to 55 um. The net of one of them carries 64 fF, and its wire to a
delay buffer takes 213 ps at the slow corner, where placement parasitics
gave far less:

.. code-block:: text

   clkbuf_5_5__f_clk/Y (95.7, 51.2)   14 sinks at x 20.0 to 54.1, y 60.9 to 84.1
   clkbuf_5_4__f_clk/Y (95.2, 53.9)   12 sinks at x 25.2 to 52.2, y 42.5 to 61.2
   launch clock 504.5 ps, capture clock 331.6 ps, slack -232.2 ps

The next run moves each tree buffer to its sinks' side of the macro
before the leaves are balanced.

Sign-off run
------------

``signoff run signoff/pucch_engine.toml -D stage=routed`` judged the routed
engine before repair, on three cores while the repair stage ran. It
passed lock, size, design, structure, placement, grid, LVS, crossings,
equivalence, coverage, the RTL comparison, routing, corners, bench, power,
macros, parasitics, goals and the constraint checks. The port-register skew of the clocks
check now passes, so its pending row is gone. Against the engine's
figures it still misses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Figure
   * - slack
     - setup -232.2 ps at SS (2,044 of 16,849 endpoints); hold -10.7 ps at
       SS, -49.9 ps at TT and -72.1 ps at FF (287 endpoints)
   * - ir
     - VSS 0.603% (4.22 mV) against 0.6%, at ``clkbuf_5_1__f_clk``
       (94.9, 26.5 um), one of the fifth-level tree buffers stacked east
       of the corr buffer; 0.79% before
   * - electrical
     - slew over the limit on 56 pins at SS, worst 0.709 ns at the clock
       gates' scan enable buffers (limit 0.32 ns); 4.84 ns on 230 pins
       before they were built as a tree
   * - record
     - the routed figures are not in ``runs/signoff.csv``

DRC, gate-level simulation and mutants passed as well. The run took
4,535 s and ended in SIGNOFF FAIL only because the clocks check's pending
row no longer matched a failure; that row is now removed.
The repaired engine (``final.odb``) has not yet had its sign-off run, and
no figure of this run is recorded in ``runs/signoff.csv``.
