# PUCCH format 0/1 detector

Uplink PUCCH format 0 and format 1 noncoherent HARQ-ACK detector for a
regenerative base station, in ASAP7 at 1228.8 MHz. Eight identical engine
partitions (`pucch_engine`) stand under one top level (`pucch_top`), which
dispatches PRBs to free engines, merges their 64-bit reports onto one
output and holds the AXI4-Lite registers. Each engine correlates a PRB
against the twelve cyclic shifts, tests 16 residual-Doppler hypotheses and
the ACK/NACK hypotheses, and decides at the descriptor's initial shift.

![placed top: eight engines in two rows around the spine](runs/pictures/pucch_top_placed.png)

The placed top, 751.68 x 375.84 um: eight engines in two rows, the top's
cells in the spine between them, pins on the west, east and south edges
(run `runs/top_placement.rst`). The final engine, 172.8 um square, is in
`runs/pictures/pucch_engine_routed.png` (run `runs/final_engine.rst`,
commit aebe2c8) and the final top on that engine's views in
`runs/pictures/pucch_top_routed.png` (run `runs/top_final.rst`, commit
5a3aa94).

## Targets and results

Figures come from the runs recorded in `runs/`, whose table names each
run's commit. Bench figures are from `signoff run --only design,bench` at
commit fdbfc44. Placement slack is at the slow corner with placement
parasitics and ideal clocks, so it is an estimate. Routed figures are on
extracted parasitics. Every figure through an SRAM rests on the macros'
typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | not met: final engine WNS -37.2 ps (151 endpoints, full sign-off run), its saturation ECO -26.8 ps (sign-off run); the engine on copied selects (commit 584dcf7) -21.8 ps (44 endpoints, stage log, no sign-off run); final top on the final engine's views -207.7 ps at SS and -80.3 ps at FF (full sign-off run), the ECO top the same; flat -329.2 ps at SS and -85.4 ps at FF on the final pair (all on extracted parasitics) | `runs/final_engine.rst`, `runs/engine_select_copies.rst`, `runs/top_final.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; chains flushed in simulation on the placed netlists, the final engine's and the routed top's | `constraints/`, `make scan-shift`, `runs/engine_extracted_balance.rst`, `runs/top_final_engine.rst` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | met at both levels: final engine +4.9 ps at FF (full sign-off run), the engine on copied selects +9.1 ps (stage log); final top +30.3 ps at SS and +9.5 ps at FF (stage log; the sign-off run's hold items pass); flat +9.6 ps at SS and -1.8 ps at FF on the final pair | `runs/final_engine.rst`, `runs/top_final.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run; three registers on every bit of the placed top (`make pass-bus-check`) | bench, `scripts/pass_bus_check.py` |
| SLVT share | 28% of cells at most | final engine 27.33% (24,169 of 88,424 counted by the round), ECO engine 27.36%, the engine on copied selects 25.4%; final top 15.8% (3,399 of 21,498) | `runs/final_engine.rst`, `runs/engine_select_copies.rst`, `runs/top_final.rst`, `scripts/vt_mix.py` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 61% final | `runs/engine_route.rst`, `runs/final_engine.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | engine routed on M2-M5 (final, ECO and copied selects), top on M2-M7 (routed, both repair rounds), each with no router marker | `runs/final_engine.rst`, `runs/top_final.rst` |
| clock-pin slew | 60 ps at typical | engine registers 35.6 ps final, top registers 51.8 ps final; skew at typical 66.2 ps in the final engine, 28.5 ps at the final top | `runs/final_engine.rst`, `runs/top_final.rst` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | met: final engine VDD 0.27%, VSS 0.47% (full sign-off run); final top VDD 1.71%, VSS 2.04% (full sign-off run); 2.516% a rail in all (`make ir-split` on the final engine's and the final top's runs) | `runs/final_engine.rst`, `runs/top_final.rst` |
| engine size | about 26,000 cells (bar 78,000) | 76,421 synthesized, 88,430 final; on copied selects 75,237 synthesized, 84,639 final | `runs/engine_synthesis.rst`, `runs/final_engine.rst`, `runs/engine_select_copies.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized, 21,506 final | `runs/top_placement.rst`, `runs/top_final.rst` |
| saturation ECO | at most 3% of engine cells | 381 of 88,430 cells changed (0.43%: 343 added, 14 resized, 24 threshold swaps) on the final engine, routed with no marker, setup -26.8 ps, hold met | `runs/final_engine.rst`, `runs/eco_saturation.rst` |
| sign-off | SIGNOFF PASS at both levels and flat | not signed off: final engine slack and electrical open; ECO engine slack open; final top slack, electrical, gatesim and levels open (full sign-off run, 25 checks pass); ECO top slack and electrical fail; flat timing fails | `signoff/pending`, `runs/top_final.rst` |

## Status

The design is **not signed off**. The builds whose figures are given
here come from two lines of commits: the top and its ECO stand on the
final engine of the frozen RTL (commit fdbfc44, flow of commit 5a3aa94),
and the engine on copied selects is built from commit 584dcf7. The RTL at
the head of `main` holds two further changes (below) that no layout has
been built from yet. What is closed:

* specification, interface, integration notes and review table (`doc/`);
* the bit-accurate reference model and its generated cases;
* RTL of both levels, frozen at commit fdbfc44, with three changes after
  the freeze, each with its reason (`runs/rtl_freeze.rst`): the
  correlator's term and antenna selects from registers of their own, per
  antenna (commit 584dcf7) and then per accumulator group (commit
  c802bc2), for the final engine's worst paths; and the assertion guards
  that the saturation ECO's patch had carried, for the top's failing
  gate-level simulation. On the head's RTL, a local clean-clone run of
  `.ci/run` (commit 3ba3f54) passed bench, coverage and mutants at both
  levels: coverage 97.8% of lines and 98.5% of branches in the engine and
  98.4% and 98.8% in the top, with no exclusion, and mutants 96.7% (engine)
  and 90.0% (top), with the same three engine survivors as before
  (`runs/bench_and_mutants.rst`);
* constraints by mode and level, which pass `signoff run --early` at both
  levels;
* the engine through clock tree, global and detailed routing, fill,
  extraction and GDS, and through both of its repair rounds
  (`flow/eco.tcl`, `repaired.*`, `final.*`), with no router marker. The
  final engine's full `signoff run` passes 26 checks, among them drc,
  lvs, equiv, rtl, gatesim, bench, coverage, mutants and ir, and meets
  hold at every corner; slack (setup -37.2 ps) and electrical (24 slew
  pins at FF) are open (`runs/final_engine.rst`). Built on the per-antenna
  selects, the engine routes clean in both rounds and misses setup by
  21.8 ps on 44 endpoints, hold met (`runs/engine_select_copies.rst`; its
  full sign-off run was stopped twice for memory and cores and has not
  been made);
* the saturation ECO on the final engine (`make eco-engine`): 381 of
  88,430 cells changed (0.43%), routed with no marker, views written. Its
  `signoff run` passes 27 checks, electrical, frozen, equiv against the
  patched RTL and gatesim among them; setup misses by 26.8 ps
  (`runs/final_engine.rst`);
* the top on the final engine's views through clock tree, routing, both
  repair rounds and GDS, each round routed clean (`runs/top_final.rst`).
  The rounds now route every net globally with the settings of the top's
  global route stage: a route of the touched nets alone had left 479
  markers after fourteen passes. Hold is met at both corners. The final
  top's full `signoff run` passes 25 checks, drc, lvs, equiv, macros, ir,
  bench, coverage, mutants and the constraint checks among them; slack,
  electrical, gatesim and levels are open, and record failed on the
  figures of the routed top before the rounds (cell area, hold and wire
  length) until they were renewed with `--record`;
* the top's ECO database (`make eco-top`), which takes the ECO engine's
  abstract for every engine instance and its GDS; its `signoff run`
  (without drc, coverage and mutants) passes 22 checks, macros, frozen,
  equiv and gatesim among them, and fails slack and electrical (the final
  top's figures), levels, and lvs on one short between `s_axi_wdata[1]`
  and the inside of `u_engine_5`, which the ECO engine's layout brings
  and which is not located yet;
* the project's own checks are in place, each seen to fail once on a
  broken input: scan shift simulation, four-state reset check in Icarus,
  passing-bus register count, IR split and flat timing (flat timing fails
  on the design, see below).

What is open, each with its figure in `signoff/pending`:

* timing at both levels. The final engine misses setup by 37.2 ps and the
  engine on per-antenna selects by 21.8 ps, on paths from one antenna's
  `odd_term` copy, which still drives 240 selects; the per-group copies
  at the head are meant to take that up and have only been placed
  (+17.1 ps). The final top misses setup by 207.7 ps at SS, and by
  80.3 ps at FF, on the passing bus into the west station, whose
  registers the placer puts up to 300 um from their pins; the AXI read
  path misses by 70.4 ps at SS. Flat timing of the final pair reads
  -329.2 ps of setup at SS (a scan input into a scan flop's SI pin in
  the functional mode) and -1.8 ps of hold at FF. Slew misses remain
  (electrical: 100 pins at SS in the final top, worst 0.830 ns);
* holding the passing-bus stations near their pins: placement regions and
  a spread over stretches of the spine were tried and overflowed the
  global route (`runs/repair_rounds.rst`);
* the top's gate-level simulation, which fails from the all-ones start on
  the frozen RTL's engine assertion guard; the guard is now changed in
  the RTL, and no top has been built and simulated from it;
* the top's levels check, open while the engine's own run is not SIGNOFF
  PASS;
* the saturation ECO at the top: its lvs short with the ECO engine's
  layout, and its drc, coverage and mutants, not run;
* layouts from the head's RTL: the engine on per-group selects, its ECO
  and views, and the top on them;
* the engine is about three times the planned size, so its outline is
  172.8 um square rather than 140 um, and the top 751.68 x 375.84 um
  rather than 620 x 310 um.

`signoff` is the sign-off command that this project needs and does not
contain; only its SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls after installing the
Python packages it needs. It runs the model's self-test, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the engine's
flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, the
floorplan and scan check, the SLVT share), `signoff run --early` on the
engine's placed database and on the top's synthesized netlist, the
top's floorplan check on its power-grid database, and the saturation
ECO's bench at both levels on its patched RTL. A run from an empty
build folder took 22 minutes on this machine with four threads.

| command | result |
| --- | --- |
| `make ci` | the checks above |
| `make engine` | engine through placement and its views, in `build/pucch_engine/` |
| `make top` | top through placement, in `build/pucch_top/` |
| `make engine-route` | engine clock tree, routing, fill, extraction and GDS (`routed.*`), two repair rounds on extracted parasitics (`repaired.*`, `final.*`), clock reports and the views for the top |
| `make top-route` | top clock tree, routing, repair and GDS against the routed engine's views, with its clock reports |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks on the routed netlists |
| `make reset-check`, `make pass-bus-check`, `make ir-split` | four-state reset check, passing-bus register count, IR split between the levels |
| `make power-sources` | regenerates the sign-off feed points in `signoff/*_power.toml` from the top's grid |
| `make flat-timing` | flat timing of the top with every engine from its own netlist and SPEF, in `build/flat_timing/` (waits for the routed levels) |
| `make pictures` | the placement pictures in `runs/pictures/` |
| `make scan-shift` | scan shift simulation of both levels' placed netlists (`SCAN_NETLIST_STAGE=final` for routed ones) |
| `make eco-rtl`, `make eco-synth` | the saturation ECO's patched RTL in `build/eco/rtl`, and its synthesis |
| `make eco-engine` | the saturation ECO on the engine's final database (`build/pucch_engine/eco.*`) |
| `make eco-engine-views`, `make eco-top` | the ECO engine's views for the top (`build/pucch_engine/eco_views/`), and the top's final database written again with them and the ECO engine's GDS (`build/pucch_top/eco.*`) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`THREADS` (default 6) pins OpenROAD's thread count and `SIGNOFF_JOBS`
(default 4) the sign-off runs' cores.

The project needs these tools on the path: `signoff` (the sign-off
command; only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model and case generator |
| `tests/cases/` | generated test inputs and expected reports |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
