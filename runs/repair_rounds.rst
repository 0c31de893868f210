Repair in two rounds, and the top's grid and clock lead
=======================================================

The engine's repair stage of :doc:`engine_extracted_balance` reached
-6.7 ps of setup on the global route's estimates and lost it to -55.0 ps
once the whole engine was routed again, the clock tree included. This run
splits the repair into two rounds (``flow/eco.tcl``, ``routed`` to
``repaired`` to ``final``), so that the second one repairs on the first
one's extraction, and it sets the top's engine clock lead again on the
extraction and halves the top's M8 pitch. Figures are at the slow corner
(SS) unless a row says otherwise, from the stage logs' ``slack`` lines,
which time both corners on the round's parasitics.

Engine
------

The first round is the repair stage of :doc:`engine_extracted_balance`
with one addition: the scan enable is released from its case analysis for
the slew repair, so that its trees are repaired too.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Engine
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - routed, extracted
     - -118.2
     - -52.7
     - -61.2
   * - first round, on the estimate
     - -6.7
     - +10.6
     - +9.6
   * - first round, extracted (``repaired``)
     - -64.8 (331 endpoints)
     - -15.9
     - -23.6 (184 endpoints)
   * - second round, on the estimate
     - +10.8
     - +11.0
     - +10.0

``signoff run`` on the first round's database (``-D stage=repaired``)
passes 27 checks, drc, lvs, equiv, rtl, gatesim, ir, mutants, routing and macros
among them. Slack and electrical are open. The scan enable trees no longer
break the slew limit: 24 pins remain over 0.32 ns at SS (29 in
:doc:`engine_extracted_balance`), the worst 0.375 ns at ``clone17508/A``,
all on data nets. With the top grid below, the engine's feed points double
to 2,016 a rail, and its static drop falls to 0.27% on VDD and 0.48% on
VSS (0.487% and 0.578% before).

The second round added 644 cells and resized 17 (88,430 cells). Four
ways of running it were tried:

* A second leaf balance on the first round's extraction raised the worst
  setup from -55.0 to -113.7 ps before any repair, since the first
  round's repair had settled its paths on the skew it found. The engine's
  second round does not balance.
* An incremental global route on the repaired database stopped in the
  first repair with RSZ-0074 (a route that reaches one pin of two). The
  second round estimates changed nets from placement instead, which also
  lets setup repair work through every failing endpoint (18 s).
* A route of the changed nets alone, with the nets of abutting cells, stopped
  on DRT-1231 at a scan enable pin of an untouched register
  (``g_lane[0].u_lane/booth_cos[34]_reg/SE``); the top's trial stopped
  the same way at ``u_pass_middle/out_data[2]_reg/SE``. A second
  ``detailed_route`` in the same session, after every signal wire was
  destroyed, kept 2,287 markers through 50 passes without change.
* Every signal net routed again with the untouched clock nets' wires kept
  (``ECO_REROUTE=signal``): the router went from 16,312 markers to 743
  after eleven passes and was stopped, where the full route of the first
  round had 87 after four.
* Every net routed again (``ECO_REROUTE=all``), as in the first round:
  16,438, 6,304, 5,717, 3,352 and 2,939 markers after the first five
  passes, and stopped at landing.

Markers after each pass of the detailed route:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Route
     - 0
     - 1
     - 2
     - 3
     - 4
   * - first round, all nets, incremental global route
     - 12,492
     - 2,248
     - 1,585
     - 87
     - 39
   * - second round, signal nets
     - 16,312
     - 2,818
     - 1,692
     - 1,119
     - 992
   * - second round, all nets
     - 16,438
     - 6,304
     - 5,717
     - 3,352
     - 2,939

Both second-round routes start from a fresh global route of every net
they route, with ten congestion passes and a flat layer adjustment of
0.25, where the first round's incremental route keeps the global route
stage's guides for every net that repair leaves alone. That difference,
not the kept clock wires, is the likeliest cause, and it is untested.

No second round has converged, so this flow has no ``final`` engine
yet. The committed second round routes the signal nets (the better of the
two routes above). Keeping the first round's guides for the nets that the
second round leaves alone is the next step.

Top
---

The top was built again from its floorplan with the M8 straps at 5.4 um
(10.8 um before), so that each engine gets twice the via stacks. Its
stages up to ``routed`` ran against the views and GDS of the engine of
:doc:`engine_extracted_balance` (commit 99c0cca), since this run's final
engine was not ready (``make ... top_route_views=... ENGINE_INSERTION=...
ENGINE_GDS=...`` with copies of those files). Global route ended with no
overflow (1,870 s) and detailed route with no marker. The repair rounds
were not run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed top
     - :doc:`top_final_engine`
     - this run
   * - static drop, VDD
     - 3.03%
     - 1.70%
   * - static drop, VSS
     - 3.38%
     - 2.04%
   * - setup SS (ps)
     - -212.4
     - -263.0 (894 endpoints)
   * - hold FF (ps)
     - -15.7
     - -12.0 (280 endpoints)
   * - slew over the limit at SS
     - 456 pins
     - 814 pins

The drop now meets the top's 2.4% share, and with the engine's 0.48% the
rail budget of 3% (``make ir-split``). ``signoff run`` on the routed top
(``-D stage=routed``, without drc, bench, coverage, mutants and gatesim,
which this change does not touch) passes 17 checks, ir, lvs, macros,
equiv, clocks and routing among them. Slack, electrical and levels are
open. The worst setup paths still run from ``pass_in_data`` into the west
passing-bus station (below).

The top's repair hook delays the engines' trunk until the engines' clk
pins lead the spine's registers by the engine's insertion delay on the
extraction. On the routed top of :doc:`top_final_engine`, one BUFx2 moved
the lead from 499.1 to 465.5 ps (target 475.1 ps) and the fast corner's
hold from -15.7 ps on 358 endpoints to -2.3 ps on 14, before any repair.
Setup repair of every failing endpoint inside the incremental route
stopped on GRT-0013, so the top's rounds estimate from placement as the
engine's second round does. The global route of the nets left without a
wire went on for over 25 minutes of congestion passes on the top and now
stops after ten.

Passing-bus stations
--------------------

The routed top's worst setup paths run from ``pass_in_data`` into the
west station, whose registers the placer had put at x = 288 to 443 um,
330 um from their pins, since any position along the bus gives the same
wire length. Holding each station to its own stretch of the spine was
tried and is not in the flow:

* Placement regions held the stations in global placement, but the
  placer reverted its last iterations on a divergence and left the east
  station at x = 576 to 665 um for a stretch at 704 to 727 um, and the
  detailed placer stopped on the regions (a vector range check on the row
  index, since the rows cover only the spine).
* Spreading each station over its stretch after global placement gave
  legal placements, but the global route then overflowed for 20 passes:
  at 23 um and at 66 um wide, the stretches and the 25 um strips at the
  die's edges, where the 513 port buffers go, concentrate the bus's M7
  drops (3,194 congested cells after ten passes at 66 um).

A station placement that spreads the drops, with its port buffers, is
left open.

Not run or not checked
----------------------

* The engine's ECO rounds ran with THREADS=6. The first round of this
  record ran from a script identical in its first-round path to the one
  committed; its stage hash was renewed after later edits that touch only
  the second round.
