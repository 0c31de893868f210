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
(run `runs/top_placement.rst`).

## Targets and results

Figures come from the runs recorded in `runs/` (their commits are listed
there); bench figures from `signoff run --only design,bench` at commit
78fb354. Slack is at the slow corner with placement parasitics and ideal
clocks, so it is an estimate, and every figure through an SRAM rests on the
macros' typical-only views.

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| core clock | 1228.8 MHz (813.8 ps) at SS, 0.63 V, 100 C | engine placed WNS +3.1 ps; top placed WNS +9.5 ps | `runs/engine_placement.rst`, `runs/top_placement.rst` |
| register clock | 614.4 MHz, `clk` divided by two, synchronous | constrained as a generated clock; timed at top placement | `constraints/` |
| scan shift | 200 MHz | shift-mode SDC at 5 ns at both levels; not timed on a layout | `constraints/` |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC | `constraints/` |
| hold at SS and FF | met | not met yet: -114.6 ps after the engine's clock tree, before repair | `runs/engine_cts_route_trial.rst` |
| detections per slot | 3,072 at least | 3,201 | bench `workload` |
| PRB interval | 1,600 cycles at most | 1,537 | bench `workload` |
| report latency | 2,560 cycles at most | 1,985 | bench `workload` |
| passing bus | exactly three cycles | checked in every cycle of every bench run | bench |
| SLVT share | 28% of cells at most | engine 26.4% placed (29.1% synthesized) | `runs/engine_placement.rst` |
| top outline | 2:1, long side east-west | 751.68 x 375.84 um, 2.000 | `runs/top_placement.rst` |
| channels | 12 um at most | 11.52 um | `runs/top_placement.rst` |
| engine utilization | 54% at the start | 53.6% at floorplan, 57% placed | `runs/engine_placement.rst` |
| layers | engine M1-M5, top M1-M7, M8-M9 power | set in the flow; not routed | `flow/` |
| static IR drop | 3% per rail (0.6% engine, 2.4% top) | not run | |
| engine size | about 26,000 cells (bar 78,000) | 76,421 synthesized | `runs/engine_synthesis.rst` |
| top size | about 14,000 cells (bar 42,000) | 12,087 synthesized | `runs/top_placement.rst` |
| saturation ECO | at most 3% of engine cells | not started | |
| sign-off | SIGNOFF PASS at both levels and flat | not signed off | `signoff/pending` |


## Status

The design is **not signed off**. What is closed:

* specification, interface, integration notes and review table (`doc/`);
* the bit-accurate reference model and its generated cases;
* RTL of both levels, frozen only by the bench: all twelve bench runs
  pass at both levels, coverage is 100% of lines and 99.7% of branches, and
  the mutation runs at both levels meet their bars, with every survivor
  answered by a better test or shown equivalent (`runs/bench_and_mutants.rst`);
* constraints by mode and level, which pass `signoff run --early` at both
  levels;
* the engine through detailed placement with scan (four chains) at WNS
  +3.1 ps, and the top through detailed placement with its five chains at
  WNS +9.5 ps.

What is open, each with its cause in `signoff/pending`:

* clock trees, routing, GDS and the full sign-off runs of both levels. An
  engine trial overflowed global routing in the channel between the grid
  buffers and missed clock slew and skew in its gated branches
  (`runs/engine_cts_route_trial.rst`);
* the engine is about three times the planned size, so its outline is
  172.8 um square rather than 140 um, and the top 751.68 x 375.84 um
  rather than 620 x 310 um;
* gate-level simulation and flat timing of the final netlists wait for
  routing. On the placed netlists without parasitics, flat timing misses
  hold by 10.3 ps at SS and 11.3 ps at FF, from `scan_in` into four
  engines. The scan shift simulation, the four-state reset check and the
  IR split have no committed script or result yet;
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
| `make engine-route` | engine clock tree, routing, GDS (not yet through) |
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
