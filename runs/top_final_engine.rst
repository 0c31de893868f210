Top routed on the repaired engine, with the shorter via stacks
==============================================================

The top of :doc:`top_routed` stood on the views of the engine of commit
e3df552, kept the engine's placement abstract in its database beside the
routed one, and had a grid whose via stacks break two drc rules
(:doc:`top_pdn_via_stacks`). This run rebuilds the top from synthesis on
the views of the repaired engine of :doc:`engine_extracted_balance`, with
the clock stage that drops the placement abstract's library and the grid
with seven rows of cuts a stack, through detailed routing, fill,
extraction and GDS (``make build/pucch_top/routed.odb``, six threads). The
repair stage (``final``) of the top was not run. Figures are at the slow
corner unless a row says otherwise; the engines are timed by their
Liberty views, and every path through an SRAM rests on the macros'
typical-only views.

A second top of the same run without the grid change (the clock stage's
change only, eight threads) reached global route with 11 overflows after
30 min 34 s and one router marker after 31 passes of detailed routing,
and was stopped once this one had routed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - This run
     - :doc:`top_routed`
   * - clock stage: engine lead at SS against the target
     - 471.1 ps for 475.1 ps
     - 423.0 ps for 425.1 ps
   * - global route
     - 987 s, no overflow
     - 2,132 s, 5 overflows
   * - detailed route
     - 2,632 s, 15,272 markers to none in eight passes
     - 3,686 s, none
   * - routed setup, SS / TT / FF (ps)
     - -212.4 / -84.4 / -11.0
     - -289.3 / -191.3 / -124.3
   * - routed hold, SS / TT / FF (ps)
     - -1.4 / -9.3 / -15.7
     - -5.4 / n/a / -2.7

The slack figures are sign-off's (below). In both runs the worst setup
path runs from ``pass_in_data`` into the west passing-bus station, and
the hold misses lie at the engines' report outputs into the report
stages.

Clock tree
----------

.. list-table:: ``scripts/clock_report.py`` on ``routed.odb`` and its SPEF, func mode (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - clk insertion at the spine registers
     - 925.1
     - 676.2
     - 531.7
   * - clk skew at the spine registers
     - 41.9
     - 32.1
     - 29.2
   * - engine clk pins' lead, against the engine's insertion
     - 497.7 to 500.4, for 475.1
     - 350.3 to 352.6, for 337.2
     - 266.1 to 268.0, for 259.9
   * - axi_clk insertion
     - 907.1
     - 640.5
     - 486.3
   * - register clock-pin slew
     - 58.9
     - 39.2
     - 29.5

The clock stage set the engines' lead within 4 ps of their insertion on
placement estimates; routed, the engines' clk pins lead by 22.6 to
25.3 ps more than the engines' insertion at SS and 6.2 to 8.1 ps more at
FF, so the engines' registers are clocked that much before the spine's,
which is where the hold misses at the report outputs come from. axi_clk
arrives 18.0 ps before clk at SS and 45.4 ps before it at FF.

Sign-off
--------

``signoff run signoff/pucch_top.toml -D stage=routed -D
engine_view=final_views/pucch_engine --record -j 12`` on the routed
database, from a second checkout without the locked limits beside it, so
``lock`` reads not applicable there. The engine's own run, which the
levels check reads, is the one of :doc:`engine_extracted_balance`.

* Passed: size, structure, design, equiv, crossings, bench, placement,
  grid, corners, parasitics, coverage, power, routing, exceptions,
  clocks, constrained, sdc, rtl, lvs and mutants among others.
* macros and drc: passed on every item, and failed only on their pending
  rows (the placement abstract in the database; the via stacks' drc
  rules), which were removed. drc drew 578 of the die's 2,888 windows
  (3,296 s); 268,312 markers lie in 15 rules that stock blocks break too
  and are not judged.
* Verdict: SIGNOFF FAIL on those two stale rows; with them removed, the
  open checks are gatesim, ir, slack, electrical and levels.
* slack: setup -212.4 ps at SS in func (633 of 8,983 endpoints, 27.2 ns
  in all, ``pass_in_data[313]`` into ``u_pass_west/out_data[313]_reg``),
  -84.4 ps at TT, -11.0 ps at FF; output setup -52.8 ps at SS
  (``pass_out_data[431]``, 84 of 653); hold -1.4 ps at SS, -9.3 ps at TT
  and -15.7 ps at FF (358 endpoints, ``u_engine_1/rpt_data[42]`` into
  ``u_report_stage_1/north_entry[42]_reg``).
* electrical: 456 pins over the slew limit at SS (279 at TT, 304 at FF),
  worst 0.686 ns at ``u_pass_west/out_data[420]_reg/D``.
* ir: VDD 3.03% at (24.4, 196.8 um), VSS 3.38% at ``u_engine_0``
  (98.8, 284.3 um), against 2.4% (see :doc:`top_pdn_via_stacks`).
* gatesim: every test fails from the all-ones start on the
  ``double_credit`` assertion of the engines' decision units, as in
  :doc:`top_routed`.
* levels: open, since the engine's own run on the merged layout is not
  SIGNOFF PASS. With the engine's run found, the top's power counts the
  eight engines: 562.8 mW in all (39.9 mW in :doc:`top_routed`, which
  did not find it).

Own checks
----------

* Scan shift simulation (``scripts/scan_shift.py``) on ``routed.v``:
  passes, four clk chains and one axi_clk chain of the top's 3,815 scan
  flops, and the 32 engine chains through their black boxes (39 s).
* Flat timing (``make flat-timing`` with the routed top's netlist and
  SPEF and the final engine's in every slot, 722,866 cells, one session a
  corner and mode): FLAT TIMING FAIL.

  .. code-block:: text

     slow func   setup -229.9 ps  core_rst_n_reg/QN to u_engine_4/reset_stage_n_reg/D
                 hold   -22.8 ps  u_engine_1/u_decision/rpt_data[8]_reg/QN to u_report_stage_1/north_entry[8]_reg/D
     fast func   setup   +4.8 ps  pass_in_data[313] to u_pass_west/out_data[313]_reg/D
                 hold   -27.1 ps  u_engine_1/u_decision/rpt_data[42]_reg/QN to u_report_stage_1/north_entry[42]_reg/D
     slow func: 376 engine port violations beyond the 20 listed; fast func: 454

  Flat hold at the report outputs is 11 to 21 ps worse than the top's
  own run reads through the engine's views (-1.4 ps at SS, -15.7 ps at
  FF). Flat timing of :doc:`top_routed` read -434.6 ps of setup and
  -25.2 ps of hold.
* IR split (``scripts/ir_split.py`` on the two sign-off runs): IR SPLIT
  FAIL, engine 0.578% plus top 3.384% is 3.962% against 3% a rail.

Repair stage of this top: unfinished
------------------------------------

``make build/pucch_top/final.odb`` (``eco.tcl``, eight threads) on this
routed top:

.. code-block:: text

   slack before slow setup: worst -210.6 ps, total -27837.6 ps, 709 endpoints
   slack before fast hold: worst -15.7 ps, total -2087.3 ps, 358 endpoints
   slack repaired slow setup: worst -171.5 ps, total -7959.5 ps, 315 endpoints
   slack repaired slow hold: worst 29.5 ps, total 0.0 ps, 0 endpoints
   slack repaired fast hold: worst 10.0 ps, total 0.0 ps, 0 endpoints
   cells: 20642 before, 22240 after, 1598 added, 0 removed, 60 resized, 139 swapped to another threshold voltage

Its detailed route went from 19,456 markers to 613 in ten passes (about
50 minutes) and was stopped there at landing, so no ``final`` database of
this top exists. The report after five passes
placed every one of its 881 markers in the spine at x 300 to 400 um,
y 175 to 200 um (792 of them at x 350 to 400 um), mostly shorts and
end-of-line keep-outs on M2 to M4, where the repair's new cells join the
densest part of the spine's logic.
