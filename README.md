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
(run `runs/top_placement.rst`). The routed and repaired engine, 172.8 um
square, is in `runs/pictures/pucch_engine_routed.png` (run
`runs/engine_clock_balance.rst`, commit e3df552).

## Targets and results

Figures come from the runs recorded in `runs/`, whose table names each
run's commit. Bench figures are from `signoff run --only design,bench` at
commit fdbfc44. Placement slack is at the slow corner with placement
parasitics and ideal clocks, so it is an estimate. Routed figures are on
extracted parasitics. Every figure through an SRAM rests on the macros'
typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | engine routed WNS -232.2 ps before repair and -106.0 ps after it (not met); top placed WNS +9.5 ps, -395.0 ps at global route | `runs/engine_clock_balance.rst`, `runs/top_route.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; chains flushed in simulation on the placed netlists | `constraints/`, `make scan-shift` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | not met: engine routed hold -72.1 ps at FF before repair and -7.3 ps after it | `runs/engine_clock_balance.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run; three registers on every bit of the placed top (`make pass-bus-check`) | bench, `scripts/pass_bus_check.py` |
| SLVT share | 28% of cells at most | engine 27.0% routed, 29.4% after the repair stage (not met) | `runs/engine_clock_balance.rst` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 60% routed | `runs/engine_route.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | engine routed on M2-M5; top globally routed on M2-M7, not detail-routed | `runs/engine_clock_balance.rst`, `runs/top_route.rst` |
| clock-pin slew | 60 ps at typical | engine registers 35.4 ps routed; engine skew 149.8 ps at typical (253.5 before leaf balancing) | `runs/engine_clock_balance.rst` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | engine VSS 0.79%, VDD within 0.6%; top not run | `runs/engine_route.rst` |
| engine size | about 26,000 cells (bar 78,000) | 76,421 synthesized, 86,019 routed | `runs/engine_synthesis.rst`, `runs/engine_clock_balance.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized | `runs/top_placement.rst` |
| saturation ECO | at most 3% of engine cells | not started | |
| sign-off | SIGNOFF PASS at both levels and flat | not signed off | `signoff/pending` |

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
* the top through detailed placement at WNS +9.5 ps with its five chains;
* the engine through clock tree, global and detailed routing (no overflow,
  no router marker), fill, extraction and GDS, with leaf-balanced clock
  groups and SRAM repeaters (`runs/engine_clock_balance.rst`);
* the flow's repair stage on the routed database (`flow/eco.tcl`) and the
  top's back end (`make top-route`), whose clock trunks now keep their
  shape through global routing (`runs/top_route.rst`);
* the project's own checks: scan shift simulation (both levels, placed
  netlists), four-state reset check in Icarus, passing-bus register count,
  IR split and flat timing, each seen to fail once on a broken input.

What is open, each with its figure in `signoff/pending`:

* the engine's routed timing: setup -232.2 ps and hold -72.1 ps at the
  fast corner before repair. Leaf balancing cut the routed skew from 253.5
  to 149.8 ps at typical, and the rest comes from two of the tree
  builder's fifth-level buffers that stand 50 um from their leaves, on the
  far side of a corr buffer SRAM (`runs/engine_clock_balance.rst`);
* the repaired engine: the repair stage took setup to -106.0 ps at the
  slow corner and hold to -7.3 ps at the fast corner on extracted
  parasitics, with no router marker, but raised the SLVT share to 29.4%
  (bar 28%), and its sign-off run has not been made;
* the top's routing: at global route setup misses by 395.0 ps on
  signal paths that the full spine sends round it, and the detailed
  route, GDS and the top's sign-off run are still to come; the top's
  figures so far rest on the views of the engine of commit 23bd526;
* flat timing and the scan shift simulation of the routed netlists;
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
