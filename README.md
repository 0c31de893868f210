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
`runs/pictures/pucch_engine_routed.png` (run
`runs/engine_booth_digits.rst`, commit b0d6522) and the final top on the
earlier engine's views in `runs/pictures/pucch_top_routed.png` (run
`runs/top_final.rst`, commit 5a3aa94).

## Targets and results

Figures come from the runs recorded in `runs/`, whose table names each
run's commit. Bench figures are from `signoff run --only design,bench` at
commit fdbfc44, and the same in the engine's full sign-off run
(`runs/engine_booth_digits.rst`). Placement slack is at the slow corner with placement
parasitics and ideal clocks, so it is an estimate. Routed figures are on
extracted parasitics. Every figure through an SRAM rests on the macros'
typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | engine met: +9.5 ps at SS (full sign-off run, SIGNOFF PASS); its saturation ECO met, +4.0 ps (SIGNOFF PASS); top not met: on the current engine's views with port taps at a placement density of 0.45, routed with its detailed route ended after 15 passes, -169.2 ps at SS before its repair rounds (commit c6ae8a3; -115.5 ps at a density of 0.6, commit 8c8b282); the final top on the earlier engine's views -207.7 ps at SS and -80.3 ps at FF (full sign-off run); flat -329.2 ps at SS and -85.4 ps at FF on the earlier pair (all on extracted parasitics) | `runs/engine_booth_digits.rst`, `runs/top_port_taps.rst`, `runs/top_final.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; chains flushed in simulation on the placed netlists, the final engine's and the routed top's | `constraints/`, `make scan-shift`, `runs/engine_extracted_balance.rst`, `runs/top_final_engine.rst` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | engine +16.1 ps at SS and +7.7 ps at FF (stage log; the full sign-off run's hold items pass, worst +7.7 ps); its ECO +7.9 ps at FF (sign-off run); top on the current engine's views with port taps at density 0.45 -0.5 ps at SS and -10.0 ps at FF, routed before its repair rounds (commit c6ae8a3); final top on the earlier engine +30.3 ps at SS and +9.5 ps at FF (stage log; the sign-off run's hold items pass); flat +9.6 ps at SS and -1.8 ps at FF on the earlier pair | `runs/engine_booth_digits.rst`, `runs/top_port_taps.rst`, `runs/top_final.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run; three registers on every bit of the placed top (`make pass-bus-check`) | bench, `scripts/pass_bus_check.py` |
| SLVT share | 28% of cells at most | engine 26.0% placed (20,548 of 79,032, capped at 26% in the resize stage), 25.8% final (22,129 of 85,727); its ECO 25.70% (stage log); final top 15.8% (3,399 of 21,498) | `runs/engine_booth_digits.rst`, `runs/top_final.rst`, `scripts/vt_mix.py` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 60% final | `runs/engine_route.rst`, `runs/engine_booth_digits.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | engine and its ECO routed on M2-M5 with no router marker; top on the current engine's views routed on M2-M7 with 22 markers left where its detailed route ends after 15 passes (106 at a density of 0.6), before its repair rounds, which route every signal net again (commit c6ae8a3); the final top on the earlier engine with no marker | `runs/engine_booth_digits.rst`, `runs/top_port_taps.rst`, `runs/top_final.rst` |
| clock-pin slew | 60 ps at typical | engine registers 35.9 ps, top registers 51.8 ps final (earlier engine); skew at typical 47.5 ps in the engine, 28.5 ps at the final top | `runs/engine_booth_digits.rst`, `runs/top_final.rst` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | engine 0.27% on VDD and 0.32% on VSS (full sign-off run); final top on the earlier engine VDD 1.71%, VSS 2.04% (full sign-off run); 2.516% a rail in all on the earlier pair (`make ir-split`) | `runs/engine_booth_digits.rst`, `runs/top_final.rst` |
| engine size | about 26,000 cells (bar 78,000) | 76,543 synthesized (75,643 by the size check, buffers and ties aside), 85,727 final | `runs/engine_booth_digits.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized, 21,506 final | `runs/top_placement.rst`, `runs/top_final.rst` |
| saturation ECO | at most 3% of engine cells | on the current engine the round adds 840 cells of 85,733 (0.98%), resizes 2 and swaps 5, and its threshold-voltage stage swaps 21 more; setup and hold met, no router marker, SIGNOFF PASS; on the earlier engine 381 of 88,430 (0.43%) | `runs/engine_booth_digits.rst`, `runs/eco_saturation.rst` |
| sign-off | SIGNOFF PASS at both levels and flat | engine SIGNOFF PASS (28 checks) and its ECO SIGNOFF PASS (29 checks), commit b0d6522's engine; the top is not signed off: the top on the current engine is routed but has not been through its repair rounds, and the final top on the earlier engine is open on slack, electrical and levels; flat timing fails on the earlier pair | `runs/engine_booth_digits.rst`, `signoff/pending` |

## Status

The design is **not signed off**: the engine is, the top is not. The
engine figures come from the engine built from the RTL of commit 25b1cc7
(the Booth-digit change, `runs/rtl_freeze.rst`) with the flow of commit
b0d6522, whose resize stage caps the SLVT share at 26%
(`runs/engine_booth_digits.rst`). Its full `signoff run` is **SIGNOFF
PASS** (28 checks), and so is the saturation ECO's on it (29 checks). The
top's figures come from three builds. Two are on that engine's views and
not yet through their repair rounds (`runs/top_port_taps.rst`): the top
with port taps at a global placement density of 0.45 (commit c6ae8a3,
the current flow), routed and extracted and in its first repair round at
this record, and the same at a density of 0.6 (commit 8c8b282), routed
and extracted. The third is the final top on the views of the engine before the
current one (frozen RTL of commit fdbfc44, flow of commit 5a3aa94,
`runs/top_final.rst`). What is closed:

* specification, interface, integration notes and review table (`doc/`);
* the bit-accurate reference model and its generated cases;
* RTL of both levels, frozen at commit fdbfc44, with four changes after
  the freeze, each with its reason (`runs/rtl_freeze.rst`). Coverage is
  97.8% of lines and 98.5% of branches in the engine (full sign-off run)
  and 98.4% and 98.8% in the top, with no exclusion; the engine's mutants
  keep the same three survivors, each argued unreachable or equivalent
  in `runs/bench_and_mutants.rst` (by reasoning; no proof was run);
* constraints by mode and level, which pass `signoff run --early` at both
  levels;
* the engine: synthesis, scan, placement with the SLVT cap, clock tree,
  global and detailed routing (no marker), both repair rounds, the
  threshold-voltage stage, fill, extraction, GDS and views. Setup +9.5 ps
  at SS, hold +7.7 ps at FF, SLVT 25.8%; **SIGNOFF PASS**, every check
  (drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, ir, clocks,
  electrical and the rest);
* the saturation ECO on that engine: 840 cells (0.98%), setup +4.0 ps,
  hold +7.9 ps, no marker; **SIGNOFF PASS**, frozen placement and equiv
  against the patched RTL's synthesis included;
* scan shift simulation on the engine's and the ECO engine's final
  netlists (four chains each);
* the project's own checks, each seen to fail once on a broken input:
  scan shift simulation, four-state reset check in Icarus, passing-bus
  register count, IR split and flat timing (flat timing fails on the
  design, see below).

What is open, each with its figure in `signoff/pending`:

* the top on the current engine: routed with port taps at density 0.45
  (commit c6ae8a3) and extracted, in its first repair round at this
  record. Each round routes every signal net again. No top sign-off, flat
  timing, IR split, pass-bus count or scan shift exists on the current
  pair;
* the top's detailed routing: at a placement density of 0.6 its router
  spent passes of 20 to 32 minutes on one thread on guide tiles where the
  spine's cells stood densest (the west end, among the input and hold
  buffers of the passing bus and the RE port, and x = 300 to 320 um). Port taps, which clock the
  registers of the west inputs 28 ps early, cut the hold buffers from
  1,676 to 1,273; a placement density of 0.45 in place of 0.6 cut the
  global route's overflow from 112 to 46 edges, and the detailed route
  ended with 22 markers after 15 passes in 51 minutes, against 106 in 60
  (`runs/top_port_taps.rst`);
* the top's timing: routed at density 0.45, -169.2 ps at SS (307
  endpoints; the worst an unbuffered report-stage wire) and -10.0 ps of
  hold at FF before its repair rounds, whose first estimated -9.6 ps and
  +10.1 ps after repair; at density 0.6, -115.5 ps (the worst `scan_in[33]`
  into a west-station register's SI pin, which the functional mode times
  through the cell); the final top on the earlier views
  misses setup by 207.7 ps at SS, and flat timing of that pair fails
  (-329.2 ps setup at SS, -1.8 ps hold at FF);
* the ECO top, whose lvs short with the earlier ECO engine's layout the
  engine abstract's obstructions now rule out (commit 4e39ff7); not yet
  rebuilt;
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
build folder took 29 minutes on this machine with four threads (commit
addc8ac).

| command | result |
| --- | --- |
| `make ci` | the checks above |
| `make engine` | engine through placement and its views, in `build/pucch_engine/` |
| `make top` | top through placement, in `build/pucch_top/` |
| `make engine-route` | engine clock tree, routing, fill, extraction and GDS (`routed.*`), two repair rounds on extracted parasitics (`repaired.*`, `rerouted.*`), the threshold-voltage stage (`final.*`), clock reports and the views for the top |
| `make top-route` | top clock tree, routing, repair and GDS against the routed engine's views, with its clock reports |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks on the routed netlists |
| `make reset-check`, `make pass-bus-check`, `make ir-split` | four-state reset check, passing-bus register count, IR split between the levels |
| `make power-sources` | regenerates the sign-off feed points in `signoff/*_power.toml` from the top's grid |
| `make flat-timing` | flat timing of the top with every engine from its own netlist and SPEF, in `build/flat_timing/` (waits for the routed levels) |
| `make pictures` | the placement pictures in `runs/pictures/` |
| `make scan-shift` | scan shift simulation of both levels' placed netlists (`SCAN_NETLIST_STAGE=final` for routed ones) |
| `make eco-rtl`, `make eco-synth` | the saturation ECO's patched RTL in `build/eco/rtl`, and its synthesis |
| `make eco-engine` | the saturation ECO on the engine's final database (`eco_routed.*`) and its threshold-voltage stage (`build/pucch_engine/eco.*`) |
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
