Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (SS) with 5% derates, 10% on the SRAM macros and 25 ps setup
uncertainty; placement figures use placement parasitics and ideal clocks.
The SRAM views are typical-only, so every figure on a path through a macro
is an estimate. The commit is the one whose files reproduce the run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 9 8 10 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`engine_synthesis`
     - 4887507
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,120
     - 76,421
   * - :doc:`engine_placement`
     - 4887507
     - detailed placement
     - +3.1
     - 0
     - -6.8
     - not run
     - not run
     - 10,134
     - 80,627
   * - :doc:`engine_cts_route_trial`
     - 9f40fd1
     - global route (overflow)
     - -107.5
     - -90,700
     - -114.6
     - 12,841
     - not run
     - 10,477
     - about 80,000
   * - :doc:`top_placement`
     - fdbfc44
     - detailed placement
     - +9.5
     - 0
     - +22.0
     - not run
     - not run
     - see record
     - 18,607
   * - :doc:`bench_and_mutants`
     - fdbfc44
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`engine_route`
     - 23bd526
     - routed, extracted, GDS
     - -195.8
     - -83,638
     - -66.2
     - 0
     - 0 router markers
     - 11,016
     - 86,091
   * - :doc:`engine_clock_balance`
     - e3df552
     - routed, extracted, GDS
     - -232.2
     - -109,230
     - -72.1
     - 0
     - 0 router markers
     - 11,022
     - 86,019
   * - :doc:`engine_tree_relocation`
     - 9185014
     - routed, extracted, GDS; repair stage stopped in detailed route
     - -118.2
     - -52,086
     - -61.2
     - 0
     - 0 router markers
     - 10,978
     - 85,320
   * - :doc:`engine_extracted_balance`
     - 99c0cca
     - repaired (final), extracted, GDS; sign-off run
     - -55.0
     - -4,419
     - -15.0
     - 0
     - 0 router markers; drc passed
     - 11,077
     - 87,779
   * - :doc:`top_route`
     - e3df552
     - global route; detailed route stopped
     - -395.0
     - -34,470
     - -23.2
     - 7
     - not finished
     - see record
     - see record
   * - :doc:`top_routed`
     - f1867ab
     - routed, extracted, GDS
     - -287.8
     - -45,531
     - -5.4
     - 5
     - 0 router markers
     - 3,474
     - 20,963
   * - :doc:`top_final_engine`
     - d03da13
     - routed, extracted, GDS; sign-off run
     - -212.4
     - -27,230
     - -15.7
     - 0
     - 0 router markers
     - see record
     - 20,642
   * - :doc:`repair_rounds` (engine, first repair round)
     - 3d93e67
     - repaired, extracted, GDS; sign-off run
     - -64.8
     - -6,775
     - -23.6
     - n/a
     - 0 router markers
     - see record
     - 87,786
   * - :doc:`repair_rounds` (top)
     - 3d93e67
     - routed, extracted, GDS; sign-off run without drc
     - -263.0
     - -51,480
     - -12.0
     - 0
     - 0 router markers
     - 3,418
     - 20,427
   * - :doc:`eco_saturation`
     - 1367861
     - ECO patch and repair on the estimate; detailed route stopped
     - +10.4
     - 0
     - +10.0
     - not run
     - 6,259 router markers after one pass
     - see record
     - 88,745
   * - :doc:`final_engine` (engine, second repair round)
     - aebe2c8
     - final, extracted, GDS, views; sign-off run
     - -37.2
     - -2,159
     - +4.9
     - n/a
     - 0 router markers
     - see record
     - 88,430
   * - :doc:`final_engine` (saturation ECO)
     - aebe2c8
     - eco, extracted, GDS, views; sign-off run
     - -26.8
     - -773
     - +5.9
     - n/a
     - 0 router markers
     - see record
     - 88,773
   * - :doc:`final_engine` (top on the final engine's views)
     - aebe2c8
     - routed, extracted, GDS; sign-off run without drc; first repair round stopped in detailed route
     - -337.1
     - -50,740
     - -12.6
     - 3
     - 0 router markers
     - 3,416
     - 20,399
   * - :doc:`top_final` (top, first round)
     - 5a3aa94
     - repaired, routed, extracted, GDS
     - -250.2
     - -26,402
     - +7.3
     - 3
     - 0 router markers
     - n/a
     - 21,339
   * - :doc:`top_final` (top, second round)
     - 5a3aa94
     - final, routed, extracted, GDS; full sign-off run
     - -207.7
     - -17,440
     - +9.5
     - 4
     - 0 router markers
     - n/a
     - 21,506
   * - :doc:`engine_select_copies`
     - 584dcf7
     - final (both repair rounds), routed, extracted, GDS
     - -21.8
     - -445
     - +9.1
     - n/a
     - 0 router markers
     - n/a
     - 84,639
   * - :doc:`rtl_freeze`
     - fdbfc44
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`engine_group_copies`
     - 875111b
     - final, extracted, GDS; sign-off run
     - -0.4
     - -0.4
     - +5.6
     - 0
     - 1 router marker; drc passed
     - 10,867
     - 85,274
   * - :doc:`top_pass_stations`
     - 875111b
     - global route; detailed route not finished
     - -12.6
     - see record
     - +6.6
     - 35
     - not finished
     - see record
     - see record
   * - :doc:`engine_group_copies`
     - 893da82
     - threshold-voltage stage; sign-off run
     - +4.8
     - 0
     - +5.6
     - 0
     - 1 router marker; drc passed
     - 10,867
     - 85,274
   * - :doc:`engine_group_copies` (ECO)
     - f7c75b4
     - ECO round and threshold-voltage stage; sign-off run
     - +4.5
     - 0
     - +3.4
     - 0
     - 2 router markers; drc passed
     - 10,983
     - 86,233
   * - :doc:`top_pass_stations`
     - 875111b
     - detailed route, stopped in pass 53
     - n/a
     - n/a
     - n/a
     - 35
     - 5 router markers
     - n/a
     - n/a
   * - :doc:`engine_booth_digits`
     - b0d6522
     - threshold-voltage stage; sign-off run (SIGNOFF PASS)
     - +9.5
     - 0
     - +7.7
     - 0
     - 0 router markers; drc passed
     - 10,944
     - 85,727
   * - :doc:`engine_booth_digits` (ECO)
     - b0d6522
     - ECO round and threshold-voltage stage; sign-off run (SIGNOFF PASS)
     - +4.0
     - 0
     - +7.9
     - 0
     - 0 router markers; drc passed
     - 11,051
     - 86,573
   * - :doc:`top_port_taps`
     - 8c8b282
     - detailed route ended after 15 passes; routed and extracted
     - -115.5
     - -10,775.4
     - -14.6
     - 112
     - 106 router markers
     - 2,966.3
     - 20,465
   * - :doc:`top_port_taps` (density 0.45)
     - c6ae8a3
     - detailed route ended after 15 passes; routed and extracted
     - -169.2
     - -9,291.5
     - -10.0
     - 46
     - 22 router markers
     - 2,914.0
     - 20,247
   * - :doc:`top_rounds`
     - 8b2505b
     - final; full sign-off run
     - -38.5
     - -163.2
     - +4.6
     - 0
     - 0 router markers; drc passes
     - 3,100.1
     - 21,339
   * - :doc:`make_signoff` (engine)
     - 6d4a5cf
     - final; full sign-off run
     - +0.6
     - 0
     - +8.2
     - 0
     - 0 router markers; drc passes
     - 10,957.5
     - 85,897
   * - :doc:`make_signoff` (ECO engine)
     - 5ede642
     - ECO; full sign-off run
     - -10.9
     - -29.2
     - +8.4
     - 0
     - 0 router markers; drc passes
     - 11,064.8
     - 86,740
   * - :doc:`make_signoff` (top)
     - 97a2ef8
     - final; full sign-off run
     - -231.4
     - -754.4
     - +1.7
     - n/a
     - 0 router markers; drc passes
     - 3,079.7
     - 21,020
   * - :doc:`make_signoff` (ECO top)
     - 97a2ef8
     - ECO; full sign-off run
     - -231.4
     - -757.0
     - +1.7
     - n/a
     - 0 router markers; drc passes
     - 3,079.7
     - 21,020

In the placement rows, hold is before the clock tree and before any hold
repair, and overflow and DRC are not run. The routed
rows are on extracted parasitics, before the repair stage, and their cell
areas leave out the six SRAMs (6,483 um2). The top's routing row is on
global-route parasitics with the clock nets routed alone. The routed top
row rests on the engine views of commit e3df552; its overflow is the
global route's, left to the detailed router, and its cell area is
sign-off's, without the engines. The engine row of :doc:`repair_rounds`
is its first repair round (``repaired``), whose hold is at the fast
corner; the top row rests on the views of commit 99c0cca's engine. The
rows of :doc:`final_engine` give hold at the fast corner; its top row's
overflow is the global route's, left to the detailed router, and its cell
area is sign-off's, without the engines. The rows of :doc:`top_final` give hold at the fast corner and the
overflow of their rounds' global route, left to the detailed router; the
second round's setup and TNS are the sign-off run's. The row of
:doc:`engine_select_copies` is from the stage log, hold at the fast
corner. The row of
:doc:`engine_group_copies` is its full sign-off run, hold at the fast
corner, cell area without the SRAMs. The row of :doc:`top_pass_stations`
is the main build's top after its clock stage, on placement estimates,
with the overflow of its global route. The threshold-voltage rows give the
sign-off run's setup and hold (for the ECO, setup from the stage log,
whose sign-off slack check passes) and hold at the fast corner; the
stopped top row gives the markers of its last full pass. The routed row of :doc:`top_port_taps` gives hold at the fast corner,
the overflow of its global route, and the standard cells without fill and
taps (own count on ``routed.odb``); its markers are those left where the
route ends after 15 passes, since the repair rounds route every signal net
again. Its density row is the same at a placement density of 0.45.

The row of :doc:`top_rounds` is its full sign-off run (setup and output
setup at SS, hold at FF), with the overflow of its second round's global
route and the standard cells without fill and taps.

The rows of :doc:`make_signoff` are the sign-off runs of the build that
``make signoff`` made from an empty build folder: setup and TNS at SS,
hold at FF, cell area without the SRAMs (sign-off's figure); the ECO
engine's TNS is its threshold-voltage stage's. The top rows' cell area and
cells are the top's own, without the engines; their overflow is not
given, since the repair rounds route every signal net again.
