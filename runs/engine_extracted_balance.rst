Engine repair stage: leaf balance on extracted parasitics
========================================================

The routed engine of :doc:`engine_tree_relocation` missed setup by
118.2 ps at the slow corner and hold by 61.2 ps at the fast corner, with
165.0 ps of routed clock skew against 50.3 ps estimated at placement, and
its repair stage did not converge in detailed routing. This run balances
the clock tree's leaf groups again on the extracted parasitics inside the
repair stage (``flow/eco.tcl``), keeps the stage's new cells off the
SRAMs' edges, and reaches a repaired, routed and extracted database
(``final.*``) for the first time. The repair stage of commit 9185014's
routed database reproduces it; every other stage is unchanged from
:doc:`engine_tree_relocation`. Figures are at the slow corner unless a
row says otherwise, and every path through an SRAM rests on the macros'
typical-only views.

Causes
------

The worst setup path of the routed engine, from
``report_checks -format full_clock_expanded`` on ``routed.odb`` and its
SPEF, and the same path on the clock stage's database with placement
parasitics (ps):

.. code-block:: text

   launch u_correlator/g_antenna[0].g_group[1].negate[0]_reg
   stage                 clock stage   routed
   clkbuf_2_0_0_clk/Y        52.1      102.5
   clkbuf_4_2_0_clk/Y        49.7       66.9
   register clock pin       426.7      486.1
   capture u_correlator/g_antenna[3].g_group[1].g_part[0].odd_sum_value[18]_reg
   clkbuf_1_1_0_clk/Y        41.5       35.8
   clkbuf_2_3_0_clk/Y        41.5       34.9
   register clock pin       347.0      308.6

The data path takes 704 ps, so the 178 ps between the two clock pins
makes the whole miss. Two errors of the placement estimate add up here:

* Upper tree nets that cross an SRAM detour round it, since over the
  macros only M5, the vertical layer, is free (the SRAMs block M1 to M4).
  Routed length against pin span, from ``report_wire_length
  -detailed_route`` on ``routed.odb``:

  .. code-block:: text

     net                     length (um)  span (um)  wire delay (ps)
     clknet_5_23__leaf_clk      197.8        86.3        3.7 to 66.7
     clknet_5_1__leaf_clk       168.7        89.9        5.0 to 39.1
     clknet_5_4__leaf_clk       164.9        87.4        1.2 to 40.8
     clknet_1_0_0_clk           155.2        79.8        6.4 to 39.3
     clknet_2_2_0_clk           155.9        94.5       13.2 to 32.9
     clknet_2_0_0_clk           142.8        99.6       10.4 to 24.6

* Straight tree nets carry less capacitance once extracted than the
  clock stage's wire model gives (``set_wire_rc -clock -layer M4``):
  ``clknet_2_3_0_clk`` has 25.6 fF estimated and 15.9 fF extracted.

The extracted means of the 407 leaf groups spread from 362.3 to
518.6 ps, where the clock stage's balance had left 393.8 to 436.2 ps on
its estimate.

A balance on global-route parasitics was tried first, in a scratch
session on the clock stage's database: global-route group means spread
from 400.7 to 516.1 ps, 925 delay buffers brought them to 480.1 ps, and
the global-route setup slack went from -224.9 to -234.7 ps. The global
route's estimate did not place the early groups where the extraction
does (the capture group above is at 308.6 ps extracted), so the balance
was moved to the extracted parasitics.

The earlier repair stage stalled on markers in an 8 by 14 um box at the
north-west corner of the south corr buffer SRAM (x 53 to 61 um, y 53 to
67 um). Its database after legalization had 34 new hold buffers in that
box, 29 of them driving the SRAM's ``wd_in`` pins and five on chains of
hold buffers or scan paths nearby, on top of the 313 cells placed there
before.

Changes
-------

* ``flow/eco.tcl``, for levels whose ``flow/LEVEL/eco.tcl`` sets
  ``eco_clock_balance`` (the engine): after the incremental global route
  starts and before any repair, ``clock_balance_leaves`` of
  ``flow/clock_balance.tcl`` runs on the extracted parasitics, with the
  SRAM groups aimed 30 ps ahead and the target at the 90th percentile of
  the group means. New nets take the global route's estimate and every
  other net its extraction in each round.
* ``flow/eco.tcl``: the balance's netlist edits leave the estimator a list
  of changed nets that an estimate from the global route keeps, and
  ``repair_design`` then stopped with EST-0104 (inconsistent parasitics
  state); an estimate from placement clears the list before the global
  route's estimate and the extraction are loaded again.
* ``flow/eco.tcl``, for levels that set ``eco_macro_keep`` (the engine,
  6 um): a new cell within that distance of a macro moves out to it before
  legalization. 325 cells moved.
* ``flow/backend.mk``: the repair stage's hash takes in
  ``flow/clock_balance.tcl`` and ``flow/pucch_engine/eco.tcl``.

Repair stage
------------

``eco.tcl`` on ``routed.odb`` and its SPEF, eight threads, 1,994 s in all:

.. code-block:: text

   leaf balance round 0: 407 groups, means 362.3 to 518.6 ps, target 468.4 ps, 20.0 ps a buffer, 348 delayed
   leaf balance round 1: 407 groups, means 445.2 to 518.6 ps, target 468.4 ps, 26.8 ps a buffer, 1 delayed
   leaf balance round 2: 407 groups, means 464.1 to 518.6 ps, target 468.4 ps, 24.2 ps a buffer, 0 delayed
   clock delay buffers on extracted parasitics: 1229
   slack balanced slow setup: worst -107.4 ps, total -11934.7 ps, 681 endpoints
   slack balanced slow hold: worst -3.4 ps, total -8.3 ps, 5 endpoints
   slack balanced fast hold: worst -26.5 ps, total -835.7 ps, 160 endpoints
   slvt round 4: 24137 of 87773 cells (27.50%), 0 over
   slack repaired slow setup: worst -6.7 ps, total -12.2 ps, 4 endpoints
   slack repaired slow hold: worst 10.6 ps, total 0.0 ps, 0 endpoints
   slack repaired fast hold: worst 9.6 ps, total 0.0 ps, 0 endpoints
   new cells moved off macro edges: 325
   cells: 85326 before, 87779 after, 2454 added, 1 removed, 32 resized, 1969 swapped to another threshold voltage
   router violations: 0

Detailed routing, every wire destroyed and the guides kept, went from
17,735 markers to none in eight passes (1,163 s); the stalled run of
:doc:`engine_tree_relocation` still had 143 after twelve.

.. list-table:: Timing by stage (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - WNS
     - TNS
     - Hold SS
     - Hold FF
   * - routed, extracted (commit 9185014)
     - -118.2
     - -52,086
     - -52.7
     - -61.2
   * - after the balance, extracted and estimated
     - -107.4
     - -11,935
     - -3.4
     - -26.5
   * - after repair, estimated
     - -6.7
     - -12
     - +10.6
     - +9.6
   * - final, extracted
     - -55.0
     - -4,419
     - -13.5
     - -15.0

The final database has 87,779 cells (design area 17,659 um2, 61%).
Setup at the fast corner is +176.3 ps. 269 endpoints fail setup at the
slow corner and 138 fail hold at the fast corner. The loss from the
repair's estimate to the extraction is the reroute of every net, clock
nets included, which moves the tree's detours again.

Clock tree after the stage
--------------------------

.. list-table:: ``scripts/clock_report.py`` on ``final.odb`` and its SPEF (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Skew, routed (commit 9185014)
     - 165.0
     - 135.5
     - 116.4
   * - Skew, final
     - 119.3
     - 67.9
     - 39.7
   * - Insertion, final
     - 475.1
     - 337.2
     - 259.9
   * - SRAM lead, final
     - -17.7 to 45.1
     - -19.1 to 20.1
     - -18.0 to 7.5
   * - Register clock-pin slew, final
     - 51.9
     - 34.7
     - 27.2
   * - Largest tree slew, final
     - 118.8
     - 112.6
     - 111.2

The tree now has 3,400 cells (2,171 routed). The insertion delays are the
ones that the top's clock stage drives each engine's clk pin early by.

Sign-off
--------

``signoff run signoff/pucch_engine.toml --record -j 3`` on ``final.*``
(3,507 s): SIGNOFF FAIL, with 25 checks passed, slack and electrical
open, and clocks failed. The clocks check failed only on its pending row:
nothing failed under it any longer (the port registers' spread, 50.5 ps
against 40.7 ps on the routed database, is now within the bar), and the
row was removed; ``signoff run signoff/pucch_engine.toml --only clocks``
then passed all 10 of its items (812 s). Passed among others: drc (65 of 324 windows drawn), lvs,
equiv, rtl, gatesim, bench, mutants, coverage, power, ir, placement, grid
and routing. The figures are in ``runs/signoff.csv``.

* slack: setup -55.0 ps at SS in func (269 of 16,849 endpoints, 4.42 ns in
  all), hold -13.5 ps at SS and -15.0 ps at FF (138 endpoints at FF), on
  scan shift paths into the SI pins of the correlator's sums.
* electrical: 29 pins over the slew limit at SS (33 at TT, 39 at FF):
  ten buffers of the flops' scan enable tree, three of the clock gates'
  enable tree, and 16 data pins at 0.325 to 0.357 ns. The repair stage
  reads the functional SDC, which holds scan_en by case analysis, so its
  repair does not see the enable trees.
* ir: passed, VDD 0.487% (3.41 mV) and VSS 0.578% (4.05 mV), both at
  the east metric RAM, with the top's 1,008 via-stack points of each net
  as sources.
* mutants: passed, with three survivors: a bit of the metric saturation
  constant (unreachable, as in :doc:`bench_and_mutants`), the decision's
  report push stuck at 1 in the head's load condition (argued equivalent
  in :doc:`bench_and_mutants`), and the reset of the decision's
  ``only_level`` shift register stuck off. The last one is not in that
  record; the register shifts a candidate flag in every cycle, so a reset
  of the specified length may flush it, but no test or proof was made.

The scan shift simulation (``scripts/scan_shift.py``) passes on
``final.v``: four chains, 116 s.
