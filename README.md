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
(run `runs/top_placement.rst`). The repaired and routed engine, 172.8 um
square, is in `runs/pictures/pucch_engine_routed.png` (run
`runs/engine_extracted_balance.rst`) and the routed top in
`runs/pictures/pucch_top_routed.png` (run `runs/top_routed.rst`, flow of
commit f1867ab on the engine of commit e3df552).

## Targets and results

Figures come from the runs recorded in `runs/`, whose table names each
run's commit. Bench figures are from `signoff run --only design,bench` at
commit fdbfc44. Placement slack is at the slow corner with placement
parasitics and ideal clocks, so it is an estimate. Routed figures are on
extracted parasitics. Every figure through an SRAM rests on the macros'
typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | not met: engine final WNS -55.0 ps (sign-off run); top routed WNS -289.3 ps before its repair stage (sign-off run); flat -434.6 ps | `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; chains flushed in simulation on the placed netlists and the routed engine's | `constraints/`, `make scan-shift` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | not met: engine final -13.5 ps at SS and -15.0 ps at FF; top routed -5.4 ps at SS and -2.7 ps at FF; flat -25.2 ps at SS at the engines' report outputs | `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run; three registers on every bit of the placed top (`make pass-bus-check`) | bench, `scripts/pass_bus_check.py` |
| SLVT share | 28% of cells at most | engine 27.5% final (24,137 of 87,773 counted by the repair stage); top 12.8% routed | `runs/engine_extracted_balance.rst` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 61% final | `runs/engine_route.rst`, `runs/engine_extracted_balance.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | engine routed on M2-M5, top on M2-M7, both with no router marker | `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |
| clock-pin slew | 60 ps at typical | engine registers 34.7 ps final, top registers 38.1 ps routed; skew at typical 67.9 ps in the final engine, 34.0 ps at the routed top | `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | engine VDD 0.487%, VSS 0.578% (met); top VDD 2.80% (not met) | `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |
| engine size | about 26,000 cells (bar 78,000) | 76,421 synthesized, 87,779 final | `runs/engine_synthesis.rst`, `runs/engine_tree_relocation.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized, 20,963 routed | `runs/top_placement.rst`, `runs/top_routed.rst` |
| saturation ECO | at most 3% of engine cells | not started | |
| sign-off | SIGNOFF PASS at both levels and flat | not signed off: engine SIGNOFF OPEN (slack, clocks, electrical) on its routed database; top SIGNOFF PARTIAL without drc (gatesim, macros, ir, slack, electrical, levels open) | `signoff/pending`, `runs/engine_tree_relocation.rst`, `runs/top_routed.rst` |

## Status

The design is **not signed off**. What is closed:

* specification, interface, integration notes and review table (`doc/`);
* the bit-accurate reference model and its generated cases;
* RTL of both levels, frozen at commit fdbfc44 (`runs/rtl_freeze.rst`):
  all bench runs pass at both levels, coverage is 97.8% of lines and
  98.4% of branches in the engine and 98.4% and 98.8% in the top with no
  exclusion, and the mutation runs meet their bars, with every survivor
  answered or shown equivalent (`runs/bench_and_mutants.rst`);
* constraints by mode and level, which pass `signoff run --early` at both
  levels;
* the engine through clock tree, global and detailed routing (no
  overflow, no router marker), fill, extraction and GDS, with its tree
  buffers moved to their sinks, leaf-balanced clock groups, SRAM
  repeaters and a port buffer for each scan enable tree. Its full
  `signoff run` on the routed database (commit 9185014) ends in SIGNOFF
  OPEN: 26 checks pass, among them drc, lvs, equiv, rtl, gatesim,
  mutants, coverage, power, ir and record, and slack, clocks and
  electrical are open (`runs/engine_tree_relocation.rst`);
* the top through clock tree, global and detailed routing (no router
  marker), fill, extraction and GDS with the engines merged
  (`make top-route`, flow of commit f1867ab). Its `signoff run` on the
  routed database, every check but drc, passes equiv, rtl, structure,
  crossings, placement, grid, routing, power, lvs, corners, parasitics,
  clocks, sdc, constrained and exceptions among others
  (`runs/top_routed.rst`);
* the flow's repair stage on the routed database (`flow/eco.tcl`), now
  with a bound on the SLVT share;
* the project's own checks are in place, each seen to fail once on a
  broken input: scan shift simulation, which passes on the placed and the
  routed netlists of both levels, four-state reset check in Icarus,
  passing-bus register count, IR split and flat timing (the last two fail
  on the design, see below).

What is open, each with its figure in `signoff/pending`:

* timing at both levels. The routed engine misses setup by 118.2 ps at
  the slow corner and hold by 61.2 ps at the fast corner; its clock skew is 165.0 ps at the
  slow corner once routed, against 50.3 ps at placement, and its port
  registers spread by 50.5 ps (clocks check). The routed top misses setup
  by 289.3 ps on the passing bus's detours along the spine and hold by
  5.4 ps; flat timing reads -434.6 ps of setup and -25.2 ps of hold.
  Slew misses remain at both levels (electrical);
* the repair stage: on this engine its detailed route did not converge
  (markers round the north-west corner of the south corr buffer SRAM),
  and on the top it was still routing (335 markers after thirteen passes),
  so neither level has a repaired (`final`) database from this session;
* the top's static drop, VDD 2.80% against its 2.4% share, and the IR
  split (3.37% against 3%);
* the top's gate-level simulation, which fails from the all-ones start on
  an engine assertion that the all-ones start appears to arm before reset
  in the run's RTL simulation of the engines (the RTL is frozen, and the
  assertion is not changed);
* the top's check of the engine abstract (the placement abstract stays in
  the top's database beside the routed one), its drc run, and its levels
  check, since the top was routed on the views of the engine of commit
  e3df552 and must be rerun on the current engine's;
* the engine is about three times the planned size, so its outline is
  172.8 um square rather than 140 um, and the top 751.68 x 375.84 um
  rather than 620 x 310 um;
* the saturation ECO has not started.

`signoff` is the sign-off command that this project needs and does not
contain; only its SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls after installing the
Python packages it needs. It runs the model's self-test, `signoff run
--only lock,design,bench,coverage,mutants` at both levels, the engine's
flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, the
floorplan and scan check, the SLVT share), `signoff run --early` on the
engine's placed database and on the top's synthesized netlist, and the
top's floorplan check on its power-grid database. A run from an empty
build folder took 22 minutes on this machine with four threads.

| command | result |
| --- | --- |
| `make ci` | the checks above |
| `make engine` | engine through placement and its views, in `build/pucch_engine/` |
| `make top` | top through placement, in `build/pucch_top/` |
| `make engine-route` | engine clock tree, routing, fill, extraction and GDS (`routed.*`), repair on the extracted parasitics (`final.*`), clock reports and the views for the top |
| `make top-route` | top clock tree, routing, repair and GDS against the routed engine's views, with its clock reports |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks on the routed netlists |
| `make reset-check`, `make pass-bus-check`, `make ir-split` | four-state reset check, passing-bus register count, IR split between the levels |
| `make power-sources` | regenerates the sign-off feed points in `signoff/*_power.toml` from the top's grid |
| `make flat-timing` | flat timing of the top with every engine from its own netlist and SPEF, in `build/flat_timing/` (waits for the routed levels) |
| `make pictures` | the placement pictures in `runs/pictures/` |
| `make scan-shift` | scan shift simulation of both levels' placed netlists (`SCAN_NETLIST_STAGE=final` for routed ones) |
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
