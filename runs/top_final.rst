The top's repair rounds routed clean: the final top and its ECO
===============================================================

:doc:`final_engine` left the top's first repair round at 479 router
markers after fourteen passes, stopped at landing. This run finds why,
routes both of the top's rounds clean on the final engine's views and
writes the top's final database, its ECO database and their sign-off
runs. Figures come from the stage logs' ``slack`` lines (both corners on
the round's extraction) unless a row names a ``signoff run``. Every
OpenROAD stage ran with THREADS=8. The engine under the top is the final
engine of :doc:`final_engine` (RTL of commit fdbfc44), through its views
in ``final_views/``.

Diagnosis
---------

The top's rounds estimate changed nets from placement, so they route
globally once the cells are placed. The first round handed the router its
2,334 touched nets as a list. A global route given a list builds its grid
from those nets alone (``GlobalRouter::findNets`` adds only the listed
nets), so the touched nets were routed as if the spine were empty, and
their guides ran through the spine's full gcells. The detailed router
went from 38,863 markers after its first pass to 479 after its
fourteenth; the top's own detailed route, on a full global route, starts
at 20,399 and ends clean in ten passes (:doc:`top_final_engine`).

Two ways round it were tried on the same round:

* An incremental route around the stored guides (``global_route
  -start_incremental`` before the round's first change, every stored
  guide loaded as usage with ``grt::have_routes``). With the repair
  stage's layer adjustment, 0.25 on every layer against the top's 0.20 on
  M2-M5 and 0.10 on M6-M7, the loaded usage overflowed the upper layers,
  and the route was still in its maze passes after 31 minutes. With the
  top's adjustments it was still there after 33 minutes, longer than the
  top's full route; it was stopped both times.
* A full global route of every net with the settings of the top's global
  route stage: pin access, its layer adjustments and 20 congestion passes
  (``eco_global_route all`` in ``flow/pucch_top/eco.tcl``). It took
  1,831 s and ended with 3 overflows, and the detailed route then ended
  clean in twelve passes (2,393 s).

The repair stage's layer adjustments are now a level setting
(``eco_layer_adjustments``), the top's taken from its global route stage.
The engine's rounds keep 0.25 and their route of the touched nets alone.

First round (``repaired``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - routed, before repair
     - -337.0 (986 endpoints)
     - -0.2
     - -69.8
     - -12.6 (251 endpoints)
   * - engine lead set again (one BUFx2)
     - -337.0
     - +27.4
     - -69.8
     - -2.0
   * - repaired, on the estimate
     - -95.6 (41 endpoints)
     - +31.5
     - +74.7
     - +10.0
   * - repaired, extracted
     - -250.2 (626 endpoints, -26.4 ns)
     - +31.0
     - -66.0 (6 endpoints)
     - +7.3

The round added 989 cells, removed 49, resized 260 and swapped 345 to
another threshold voltage (20,399 cells before, 21,339 after). Hold is met
at both corners. The worst setup paths still run from ``pass_in_data``
into the west passing-bus station (-250.2 ps, ``pass_in_data[265]`` into
``u_pass_west/out_data[265]_reg``), and the AXI read address into the
read-data registers misses by 75.5 ps; the round's estimate of the long
station nets from placement was 155 ps short of their extraction.

Second round (``final``)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - repaired, on the estimate
     - -123.2 (64 endpoints)
     - +31.0
     - +18.3
     - +10.1
   * - final, extracted
     - -208.2 (492 endpoints, -18.1 ns)
     - +30.3
     - -80.2 (7 endpoints)
     - +9.5
   * - ECO top (``make eco-top``), extracted
     - -208.2 (490 endpoints, -18.1 ns)
     - +30.9
     - -80.2 (7 endpoints)
     - +9.8

The engine lead stood at 459.0 ps for an insertion of 476.1 ps; the
balance only adds delay ahead of the engines, so the round added no lead
buffer. It added 250 cells,
removed 83, resized 257 and swapped 262 (21,506 cells after it; 21,498
counted by ``scripts/vt_mix.py``, SLVT 15.8%). Its global route took
1,842 s and ended with 4 overflows, and its detailed route ended clean
after ten passes (2,116 s).

The ECO stage (``eco/top_eco.tcl``) writes the final database again with
the ECO engine's views and GDS; its timing differs from the final top's
only at the engines' pins. Its first run kept the final engine's abstract
in the database, and the ECO top's ``signoff run`` failed the macros
check: the ECO engine's LEF has its obstructions on M1 to M5 and the
implant layers 72 nm wider (x up to 172.463 um against 172.391 um), since
they follow the placed cells. The stage now reads the ECO engine's LEF
into a library of its own and swaps every engine instance onto that
abstract, after checking that every pin of the old one is in the new one
(112 s).

The worst setup paths at both corners run from ``pass_in_data`` into the
west passing-bus station. On ``pass_in_data[447]`` at SS the last buffer
(a BUFx16f) drives 72.0 fF, the register's D pin sees a slew of 628.5 ps
after 209.3 ps of wire, and the setup time on that slew is 112.2 ps
(``final_timing_slow.rpt``). The AXI read path from ``s_axi_arvalid``
into ``s_axi_rdata`` misses by 70.4 ps at SS and meets at FF. The
station placement is the open cause (:doc:`repair_rounds`).

Sign-off runs
-------------

``signoff run signoff/pucch_top.toml -D engine_view=final_views/pucch_engine``
on the final top, with every check (``build/signoff/pucch_top_final``):
25 checks pass: lock, size, design,
placement, structure, crossings, grid, equiv, bench, macros, parasitics,
corners, coverage, power, routing, exceptions, clocks, constrained, sdc,
rtl, ir (VDD 1.71%, VSS 2.04%), lvs, mutants, drc (5,156 s) and goals.
Slack, electrical, gatesim and levels are open (``signoff/pending``), and
frozen, antenna, rebuilt and faults do not apply. Record failed on three
figures recorded from the routed top before the rounds (cell area 3,705.2
against 3,441.5 um2, hold +9.5 against -15.7 ps, wire length 809,920
against 756,950 um); a run with ``--only size,placement,routing,power,slack
--record`` renewed them. ``make ir-split`` on this run and the final
engine's passes: 0.474% plus 2.042% is 2.516% of the supply.

Slack: setup -207.7 ps at SS (452 of 8,983 endpoints, -17.4 ns in all),
-129.6 ps at TT (28), -80.3 ps at FF (7), all from ``pass_in_data`` into
the west station; output setup -51.4 ps at SS (36 of 653, from the east
station to ``pass_out_data``); every hold item passes. Electrical: slew
over the limit on 100 pins at SS, 75 at TT and 73 at FF, worst 0.830 ns
at ``place8478/A`` against 0.32 ns. Gatesim fails in all 24 runs from the
all-ones start on the frozen RTL's engine assertion guard, as before; the
guard is now changed in the RTL (:doc:`rtl_freeze`).

The first round's database (``-D stage=repaired``) was run too, and
stopped once the final database existed, with its drc not finished: it
had passed 23 checks (equiv, macros, crossings, parasitics, corners,
coverage, bench, mutants, lvs, rtl, ir and the constraint checks among
them), and slack, electrical and gatesim were open.

``signoff run signoff/pucch_top_eco.toml`` on the ECO top, without drc,
coverage and mutants (``build/signoff/pucch_top_eco_final``), after the
abstract swap: 22 checks pass, among them macros, frozen, equiv against
the patched RTL, gatesim (24 of 24, on the patched RTL with its assertion
guard) and ir (VDD 1.71%, VSS 2.04%). It fails slack and electrical, with
the final top's figures; levels, since the ECO engine's own run is not
SIGNOFF PASS; and lvs, on one short, ``s_axi_wdata[1]`` to the inside of
``u_engine_5``. The final top with the final engine's GDS passes lvs, so
the short comes with the ECO engine's layout. It is not located yet; the
ECO engine's abstract has its obstructions 72 nm wider than the final
engine's, in which the top was routed, which would put a top wire against
ECO engine metal there.

The project's checks on the final top
-------------------------------------

* Flat timing (``make flat-timing``, the final top with the final engine
  in every slot): setup -329.2 ps at SS in func (``scan_in[12]`` into an
  engine's scan flop's SI pin, which the functional mode times through the
  cell; -35.2 ns in all) and -85.4 ps at FF (``pass_in_data[283]``); hold
  +9.6 ps at SS and -1.8 ps at FF (an engine's report outputs into the
  report stages, -20.5 ps in all); shift meets setup at both corners. It
  fails.
* Scan shift (``scripts/scan_shift.py`` on ``final.v``): every chain
  flushes, the four clk chains, the axi_clk chain and the 32 engine chains
  through their black boxes. It passes.
* Passing-bus register count (``scripts/pass_bus_check.py`` on
  ``final.v``): all 512 data bits and the valid go through exactly three
  registers. It passes.
* Clock report (``scripts/clock_report.py``, extracted): clk insertion
  917.2 / 668.4 / 524.4 ps at SS / TT / FF, skew 39.9 / 28.5 / 24.7 ps,
  register clock-pin slew 73.7 / 51.8 / 41.3 ps; the engines' clk pins
  lead the spine's registers by 456.7 to 461.7 ps at SS for an insertion
  of 476.1 ps.

Not run
-------

* drc, coverage and mutants on the ECO top; the ECO top's lvs short is
  not located.
* A top built on the engine of :doc:`engine_select_copies` or on the RTL
  at the head of ``main``.

Gate simulation on the guarded RTL
----------------------------------

With the assertion guards in the RTL (commit 690333c), ``signoff run
--only gatesim -D engine_view=final_views/pucch_engine`` on this final
top passes all 24 items (101 s); its only failure was the stale pending
row, which is removed.
