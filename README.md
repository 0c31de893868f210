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
(run `runs/top_placement.rst`). The final engine on per-group selects,
172.8 um square, is in `runs/pictures/pucch_engine_routed.png` (run
`runs/engine_group_copies.rst`, commit 875111b) and the final top on the
earlier engine's views in `runs/pictures/pucch_top_routed.png` (run
`runs/top_final.rst`, commit 5a3aa94).

## Targets and results

Figures come from the runs recorded in `runs/`, whose table names each
run's commit. Bench figures are from `signoff run --only design,bench` at
commit fdbfc44. Placement slack is at the slow corner with placement
parasitics and ideal clocks, so it is an estimate. Routed figures are on
extracted parasitics. Every figure through an SRAM rests on the macros'
typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | engine met: +4.8 ps at SS after its threshold-voltage stage (full sign-off run, slack passes); its saturation ECO met (sign-off slack passes, +4.5 ps in the stage log); top not met: the final top on the earlier engine's views -207.7 ps at SS and -80.3 ps at FF (full sign-off run); flat -329.2 ps at SS and -85.4 ps at FF on the earlier pair (all on extracted parasitics) | `runs/engine_group_copies.rst`, `runs/top_final.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; chains flushed in simulation on the placed netlists, the final engine's and the routed top's | `constraints/`, `make scan-shift`, `runs/engine_extracted_balance.rst`, `runs/top_final_engine.rst` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | engine on per-group selects +16.1 ps at SS and +5.6 ps at FF (full sign-off run); its ECO +3.4 ps at FF (stage log); final top +30.3 ps at SS and +9.5 ps at FF (stage log; the sign-off run's hold items pass); flat +9.6 ps at SS and -1.8 ps at FF on the earlier pair | `runs/engine_group_copies.rst`, `runs/top_final.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run; three registers on every bit of the placed top (`make pass-bus-check`) | bench, `scripts/pass_bus_check.py` |
| SLVT share | 28% of cells at most | engine on per-group selects 27.43% after its threshold-voltage stage; its ECO 27.28% (stage logs); final top 15.8% (3,399 of 21,498) | `runs/engine_group_copies.rst`, `runs/top_final.rst`, `scripts/vt_mix.py` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 60% final (per-group selects) | `runs/engine_route.rst`, `runs/engine_group_copies.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | engine routed on M2-M5, with one M4 short left at a corr buffer's edge in the per-group build (two in its ECO); top on M2-M7 (both repair rounds) with no router marker | `runs/engine_group_copies.rst`, `runs/top_final.rst` |
| clock-pin slew | 60 ps at typical | engine registers 38.0 ps (per-group selects), top registers 51.8 ps final; skew at typical 97.9 ps in the engine, 28.5 ps at the final top | `runs/engine_group_copies.rst`, `runs/top_final.rst` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | engine on per-group selects 0.31% (full sign-off run); final top VDD 1.71%, VSS 2.04% (full sign-off run); 2.516% a rail in all on the earlier engine (`make ir-split`) | `runs/engine_group_copies.rst`, `runs/top_final.rst` |
| engine size | about 26,000 cells (bar 78,000) | 75,129 synthesized, 85,274 final (per-group selects) | `runs/engine_group_copies.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized, 21,506 final | `runs/top_placement.rst`, `runs/top_final.rst` |
| saturation ECO | at most 3% of engine cells | on the per-group engine the patch builds the flags itself and buffers the shift bits (732 cells); the round adds 953 cells of 85,280 (1.1%) and the threshold-voltage stage swaps 9 more; setup and hold met, 2 router markers; on the earlier engine 381 of 88,430 (0.43%) | `runs/engine_group_copies.rst`, `runs/eco_saturation.rst` |
| sign-off | SIGNOFF PASS at both levels and flat | not signed off: the engine's full run (commit 2e65898) is SIGNOFF OPEN, 27 checks passed, open on rtl and routing (one short); the ECO engine's full run is open on equiv, rtl and routing; the final top (earlier engine) is open on slack, electrical and levels; flat timing fails | `signoff/pending` |

## Status

The design is **not signed off**. The engine figures come from the
engine built from the RTL of commit c802bc2 (per-group selects, with the
assertion guards of commit 690333c), with the flow of commit 875111b and
the threshold-voltage stage of commit 893da82 (`runs/engine_group_copies.rst`).
Its full `signoff run` at commit 2e65898 is **SIGNOFF OPEN**: 27 checks
pass, and rtl and routing are open. The top's figures still come from the
final top built on the earlier final engine's views (frozen RTL of commit
fdbfc44, flow of commit 5a3aa94, `runs/top_final.rst`); the top with the
fenced passing-bus stations on the new engine's views was stopped in
detailed routing (`runs/top_pass_stations.rst`). What is closed:

* specification, interface, integration notes and review table (`doc/`);
* the bit-accurate reference model and its generated cases;
* RTL of both levels, frozen at commit fdbfc44, with three changes after
  the freeze, each with its reason (`runs/rtl_freeze.rst`). Coverage is
  97.8% of lines and 98.5% of branches in the engine and 98.4% and 98.8%
  in the top, with no exclusion, and mutants 96.7% (engine) and 90.0%
  (top), with the same three engine survivors as before
  (`runs/bench_and_mutants.rst`);
* constraints by mode and level, which pass `signoff run --early` at both
  levels;
* the engine on per-group selects through clock tree, global and detailed
  routing, both repair rounds, the threshold-voltage stage (3 cells
  swapped), fill, extraction, GDS and views. Setup is met (+4.8 ps at SS)
  and hold is met at every corner (+5.6 ps at FF); drc, lvs, equiv,
  gatesim, bench, coverage, mutants, ir, clocks, electrical and record
  pass;
* the saturation ECO's timing on this engine: with a buffer beside each
  shift bit's driver (commit f7c75b4) and its own threshold-voltage stage,
  its full sign-off run passes slack, frozen, lvs, electrical and ir;
* the top's gate-level simulation on the guarded RTL: the final top's
  gatesim passes 24 of 24 items;
* the project's own checks, each seen to fail once on a broken input:
  scan shift simulation, four-state reset check in Icarus, passing-bus
  register count, IR split and flat timing (flat timing fails on the
  design, see below).

What is open, each with its figure in `signoff/pending`:

* the engine's rtl check: 44 lane registers whose next states it does not
  prove, since it pairs no register with one that synthesis merges
  (Booth digit 12 of cosine + sine equals digit 11). A trial RTL change
  that registers only digits 11 to 0 passed the rtl check on its
  synthesized netlist, but its placed engine holds 29.4% SLVT cells, over
  the 28% that CI checks at placement, so it is not in the head
  (`runs/engine_group_copies.rst`);
* the engine's one M4 short at the south corr buffer's west edge.
  Routing its net again in the threshold-voltage stage cleared it, but
  changed the engine's slow view, which the top's routing stages read, so
  it waits for the next build of both;
* the saturation ECO: its equiv check (`u_correlator.scaling_last_reg`,
  which the two syntheses take from different ones of several equal
  registers), its rtl check (as the engine's) and two router markers at
  the same macro edge, which routing their nets again did not clear. The
  ECO top on this engine is not built;
* the top on the new engine's views, with the passing-bus stations fenced
  (commit 875111b): its detailed route reached 5 markers, all within 6 um
  of the west pins, where 1,304 hold buffers of the passing bus's inputs
  stand, and was stopped in its 53rd pass with no routed database. The
  final top on the earlier views misses setup by 207.7 ps at SS, on the
  passing bus into the west station; flat timing of that pair fails
  (-329.2 ps setup at SS, -1.8 ps hold at FF);
* the ECO top's lvs short with the earlier ECO engine's layout, which the
  engine abstract's obstructions now rule out by covering the whole
  outline (commit 4e39ff7), not yet rebuilt;
* the top's levels check, open while the engine's own run is not SIGNOFF
  PASS;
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
build folder took 22 minutes on this machine with four threads (commit
80266f8).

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
