The second repair round on kept guides: the final engine and its ECO
=====================================================================

:doc:`repair_rounds` left the flow without a final engine: the second
repair round's detailed route never converged. This run finds why, routes
the second round clean, and then runs the saturation ECO on the final
engine (:doc:`eco_saturation`). Figures are from the stage logs'
``slack`` lines (both corners on the round's extraction) unless a row
names a ``signoff run``. THREADS=8 for the second round, 6 for the ECO.

Diagnosis
---------

The second round estimates changed nets from placement, so it cannot
route inside an incremental global route, and it routed globally every
net left without a wire. Two faults made that route worse than the first
round's:

* It took a fresh global route of all 89,131 signal nets (875 s, ten
  congestion passes) and threw away the guides that the first round's
  database holds for every net. The first round's route, on kept guides,
  had 87 markers after its fourth pass; the fresh route had 2,939 after
  its fifth (:doc:`repair_rounds`).
* ``set_nets_to_route`` looks names up in the timing graph, which finds
  no escaped name: the log has ``STA-0361 net 'drain_word\\[102\\]' not
  found`` and the like for every bus net. Those nets, among them the hold
  buffers' nets on the SRAMs' write data (``re_data_q``), kept the first
  round's guides, which no longer reach their new pins.

Fix (``flow/eco.tcl``): without an incremental route, only the nets that
the round touched, and any net without a stored guide, are routed
globally, and they go to the router as database objects
(``grt::add_net_to_route``). Every other net keeps its stored guide; the
global router clears the guides only of the nets that it routes. A check
after the global route stops the stage when a net to be routed has
neither wire nor guide. It failed once, on the first attempt, when the
names were still passed to ``set_nets_to_route``: 160 bus nets had no
guide. ``signal`` rerouting (every signal wire destroyed, untouched clock
wires kept) is unchanged.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Engine
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - first round, extracted (``repaired``)
     - -64.8 (331 endpoints)
     - -15.9
     - -23.6 (184 endpoints)
   * - second round, on the estimate
     - +10.8
     - +11.0
     - +10.0
   * - second round, extracted (``final``)
     - -37.2 (151 endpoints, -2.16 ns)
     - +11.1
     - +4.9
   * - ECO round, on the estimate
     - +11.1
     - +11.1
     - +10.1
   * - ECO round, extracted (``eco``)
     - -26.8 (101 endpoints, -0.77 ns)
     - +11.1
     - +5.9

The second round added 644 cells and resized 17 (88,430 cells, SLVT
27.33%, 61% utilization). 1,331 nets were routed globally (21 s, against
875 s). Markers after each pass of its detailed route, 1,338 s in all:

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 8 8 8 8 8 8

   * - Route
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - second round, fresh global route (:doc:`repair_rounds`)
     - 16,312
     - 2,818
     - 1,692
     - 1,119
     - 992
     -
     -
     -
   * - second round, kept guides
     - 18,935
     - 1,558
     - 920
     - 72
     - 39
     - 38
     - 38
     - 0

The estimate-to-extraction loss is 48 ps at SS: every signal net is routed
again, so the extraction differs from the one that the round repaired on,
and the changed nets were estimated from placement. The worst path runs
from ``u_correlator/odd_term_reg``, one register that fans out through a
buffer tree (``wire17541``, BUFx16f, 41 loads, 71 fF) into every
transform lane; the NOR2 at the end of that net takes 151.6 ps on the
slew of the long net (``final_timing_slow.rpt``).

Final engine's clock (``scripts/clock_report.py``, extracted)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - SRAM lead (ps)
     - Register slew (ps)
     - Tree slew (ps)
     - Registers
   * - slow
     - 476.1
     - 116.0
     - -29.8 to 47.4
     - 54.1
     - 127.4
     - 7,530
   * - typical
     - 338.2
     - 66.2
     - -30.0 to 22.3
     - 35.6
     - 117.6
     - 7,530
   * - fast
     - 260.8
     - 39.1
     - -27.8 to 9.3
     - 26.8
     - 115.0
     - 7,530

Shift mode reads the same. The insertion is within 1 ps of the engine of
commit 99c0cca (475.1, 337.2, 259.9 ps), on whose views the top had been
routed. The views (``final_views/``) were written one corner a session.

Saturation ECO on the final engine
----------------------------------

``make eco-engine`` checked the flag table on ``final.v`` (24 values
proven over 2^21 states, matching ``eco/saturation_flags.txt``), patched
313 cells, repaired on the patched estimate and routed the signal nets
again on kept guides: 714 nets routed globally (13 s), markers 19,301,
1,574, 766, 63, 35, 35, 4, 2, 2 and 0 after ten passes (2,036 s).

* Cells: 343 added (313 of the patch, 30 of repair), 14 resized, 24
  swapped to another threshold voltage, none removed: 381 of 88,430
  (0.43%), within the specification's 3%.
* SLVT 27.36% (24,287 of 88,767).
* Setup -26.8 ps at SS, better than the final engine's -37.2 ps, since the
  round's setup repair also works on the final engine's misses; hold met.

Sign-off runs
-------------

``signoff run signoff/pucch_engine.toml`` on ``final`` (``-j 3``, about
64 minutes) ended SIGNOFF FAIL: 26 checks pass, among them drc, lvs,
equiv, rtl, gatesim (24 runs), bench, coverage, mutants, crossings, clocks,
power and ir (VDD 0.27%, 1.86 mV; VSS 0.47%, 3.32 mV, against 0.6%, at the
2,016 feed points a rail). Open:

* slack: setup -37.2 ps at SS, ``u_correlator/odd_term_reg`` into
  ``transformed[20]``, 151 of 16,849 endpoints; hold passes at every
  corner and mode.
* electrical: slew over 0.32 ns on 7 pins at TT and 24 at FF (none at SS),
  worst 0.342 ns at ``u_correlator/_41225_/B``, data pins in the
  correlator.
* record failed on the slack figures, which moved by more than 2% of the
  period from the first repair round's; ``--only slack --record`` renewed
  them in ``runs/signoff.csv``.

The mutants check kept the three survivors of
:doc:`engine_extracted_balance` (the metric saturation constant's bit 6,
the decision's report push stuck at 1, the reset of ``only_level`` stuck
off); no new one.

``signoff run signoff/pucch_engine_eco.toml`` on ``eco`` (``-j 3``, about
52 minutes) ended SIGNOFF FAIL with 27 checks passed, electrical among
them (no slew miss at any corner), and equiv against the patched RTL's
synthesis, rtl, gatesim, bench, ir and drc. Failed:

* slack: setup -26.8 ps at SS, ``u_grid_buf/read_bank_reg`` into
  ``u_correlator/drain_word[10]``, 101 endpoints; hold met.
* frozen: six of the 14 resized cells had moved by one to four sites when
  legalized (``g_lane[0].u_lane.place13976`` and five in the
  correlator). The round unlocks a resized cell for legalization. They
  are now listed under the configuration's ``except`` with that reason;
  every other start cell, the clock tree, ports, pins, pin order and
  outline are unchanged.
* record: ``runs/signoff.csv`` had no row for the ECO configuration.

The scan shift simulation passes on ``final.v`` and on ``eco.v`` (four
chains of 1,882 and 1,883 flops each, 145 s each).

A second run of the ECO configuration, ``--only design, bench, size,
placement, routing, power, slack, exceptions, frozen, record --record``,
passed frozen with the six exceptions and wrote the configuration's 14
figures to ``runs/signoff.csv``; slack failed there as above.

Flat timing on the final engine
-------------------------------

``make flat-timing FLAT_TOP_NETLIST=build/pucch_top/routed.v
FLAT_TOP_SPEF=build/pucch_top/routed.spef`` (the top routed on the final
engine's views, before its repair rounds, with the final engine's netlist
and SPEF in all eight slots; one session a corner and mode, about 380 s
each): FLAT TIMING FAIL.

.. code-block:: text

   slow func   setup -381.5 ps  scan_in[13] to u_engine_3/re_data_q[96]_reg/SI
               hold   -21.9 ps  u_engine_1/u_decision/rpt_data[3]_reg/QN to u_report_stage_1/north_entry[3]_reg/D
   fast func   setup -123.1 ps  scan_in[13] to u_engine_3/re_data_q[96]_reg/SI
               hold   -23.0 ps  u_engine_2/u_decision/rpt_data[32]_reg/QN to u_report_stage_2/north_entry[32]_reg/D
   engine port violations beyond those listed: 372 (slow func), 253 (slow shift), 448 (fast func), 447 (fast shift)

The worst setup path is a scan input into a scan flop's SI pin, which the
functional mode times through the cell although ``scan_en`` is held at
0; the hold misses are the engines' report outputs into the report
stages, which the top's repair rounds (engine clock lead, then hold
repair) are for.

Top on the final engine
-----------------------

The top's stages from the clock tree on were run again on the final
engine's views and insertion delay (476.1, 338.2 and 260.8 ps). Its
synthesis and placement stages had rerun first, with the same inputs,
because the engine's placement views were written again when
``flow/abstract.tcl`` changed and the top's synthesis then depended on
their dates; the Makefile now hashes their content instead. Global route
took 2,012 s, and detailed route ended with no marker.

``signoff run signoff/pucch_top.toml -D stage=routed -D
engine_view=final_views/pucch_engine`` (without drc, bench, coverage,
mutants, gatesim, equiv, rtl and crossings, which the back end does not
change) passes 17 checks, macros, lvs, ir (VDD 1.71%, VSS 2.04%), clocks
and routing among them. A first run without ``-D engine_view`` timed the
engines on their placement views and read 3.3 pF on each engine clock
driver; it is not used. Open:

* slack: setup -337.1 ps at SS, ``pass_in_data[275]`` into the west
  passing-bus station (897 endpoints); output setup -78.9 ps; hold
  -12.6 ps at FF on 251 endpoints, the engines' report outputs into the
  report stages.
* electrical: 847 pins over the slew limit at SS, worst 0.872 ns, on the
  RE and passing-bus nets along the spine.
* levels: the final engine's own run is SIGNOFF FAIL.

IR split (``scripts/ir_split.py``): engine 0.474% plus top 2.042% is
2.516% a rail, IR SPLIT PASS. The scan shift simulation passes on the
routed top's netlist (four clk chains, one axi_clk chain, the 32 engine
chains through their black boxes).

The top's first repair round on the final engine's views (``make
build/pucch_top/final.gds``, THREADS=6), from the stage log:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - routed, extracted
     - -337.0 (986 endpoints)
     - -0.2
     - -12.6 (251 endpoints)
   * - after the engine clock lead (one BUFx2)
     - -337.0
     - +27.4
     - -2.0 (1 endpoint)
   * - first round, on the estimate
     - -95.6 (41 endpoints)
     - +31.5
     - +10.0

The round added 989 cells, removed 49 and resized 260 (21,339 cells), and
routed 2,334 touched nets globally. Its detailed route converges slowly,
with markers concentrated in the middle of the spine (x = 300 to 450 um,
y = 150 to 200 um; shorts and end-of-line spacing on M2 and M4): 38,863,
8,994, 6,222, 4,151, 3,428, 2,933, 2,602, 2,376, 2,212, 1,900, 1,394,
829, 662 and 479 after the first fourteen passes, ten to fifteen minutes
a pass; it was stopped at landing, so the top has no repaired database
yet. The touched nets are
routed globally by a fresh ``global_route`` with a net list, which likely
does not count the other nets' kept guides as usage, so their guides run
through the crowded spine; on the engine, with fewer and shorter touched
nets, the same route converged.
