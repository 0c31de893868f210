Port taps for the west inputs
=============================

On the views of the engine of :doc:`engine_booth_digits`, the top's
detailed route of :doc:`top_pass_stations` spent its stubborn-tile passes
at the west end of the spine and ended with markers there. That end, the
spine's first 10 um east of the die edge (x = 0 to 10 um, y = 177.9 to
197.9 um), holds the input buffers of the passing bus (512 pins on M6
along the west edge) and the RE port (128 pins on M4 and M6 in the spine),
and the hold buffers of both. Counted on the clock stage's database of the
main build (commit 273875d, ``9_cts.odb``), cells cover 91% of its row
area there, against 56% from 10 to 20 um and 5 to 40% further east, and
1,080 of the top's hold buffers stand in it.

Cause
-----

The hold buffers sit on the port nets, between each pin and its input
buffer, so no placement spread moves them east. An input's hold counts
its budget from the registers' mean arrival with the early derate, and its
capture register's clock with the late one, with no common path to take
back: about 10% of the tree. One path before hold repair
(``9_cts_tree.odb``, one session with both corners, placement
parasitics)::

    Startpoint: pass_in_data[100] (input port clocked by clk)
    Endpoint: u_pass_west/out_data[100]_reg
    slow:  857.67  reference register clock (early)
           989.51  data arrival (input buffer, two wire buffers)
           990.40  capture clock (late)
          1005.01  data required (8 ps uncertainty, 6.6 ps hold time)
           -15.50  slack
    fast:  -13.40  slack

The west station is clocked with the rest of the spine, so each of its
inputs needs 15 to 25 ps of delay over what its wire gives, and the RE
port's inputs, whose registers stand beside the pins, several times that.

Change
------

The clock stage (``flow/top_cts.tcl``, commit b6cd8d1) puts the registers
that capture the passing bus and the RE port on port taps of their own.
They are found by their timing paths from ``pass_in_*`` and ``re_*`` with
ideal clocks, less those with 58 ps of setup slack or less (two; the
stage does not name them). A first trial took every such register, and
its clock stage missed setup by 19.8 ps on ``re_sop`` through the RE
port's logic into ``u_dispatch/re_ready_reg``. A gate clone moves with them when
every register that it drives is one of them. Each port tap's buffer
stands beside its spine tap's and shares its input; a spine tap left with
no other sink becomes a port tap itself. The port taps are balanced to
``port_lead`` ahead of the spine taps' target, and that target stands at
least ``port_lead`` and one delay element after the latest port tap.

The clocks check allows a register on a port path 5% of the period
(40.7 ps) from the mean. Clock stages from the same placement (worktree,
THREADS=6), figures from the stage log on placement estimates, and the
port registers' distance from the mean of all clk registers (own
measurement, one corner a session, midway between early and late
arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - No port taps (main build)
     - Lead 36 ps
     - Lead 28 ps
   * - hold buffers
     - 1,676
     - 1,135
     - 1,273
   * - setup / hold after the stage (ps)
     - -0.7 / -5.4
     - -7.5 / +8.6
     - -8.9 / -8.2
   * - port registers ahead of the mean, SS (ps)
     - not measured
     - 23.6 to 41.1
     - 16.5 to 33.8
   * - port registers ahead of the mean, FF (ps)
     - not measured
     - not measured
     - 7.8 to 16.5
   * - hold buffers on the passing bus / RE port chains
     - 1,080 / 638
     - 527 / 424
     - 670 / 491
   * - west end (x < 10 um): row area covered, hold buffers
     - 91%, 1,080
     - 74%, 734
     - 79%, 885

With a lead of 36 ps two gate clones of the west station stood 41.1 ps
ahead of the mean, over the clocks check's window, so the flow takes
28 ps. Setup after the stage misses on scan paths into ``u_engine_3`` and
on ``re_sop`` into ``re_ready``; hold misses on ``u_report_out`` data
registers. Both are left to the repair rounds.

Global route (lead 28 ps, ``logs/10_grt.log``): 112 overflowing edges after
its full pass (M2 10, M4 27, M6 75; the main build's: 122), 998, 270, 108
and 69 congested cells after 5, 10, 15 and 20 passes (main build: 1,093,
306, 105 and 67), 884,356 um of wire (894,262), in 2,032 s. The overflow
stays in the middle of the spine.

Repair rounds' detailed route
-----------------------------

Each repair round of the top routes every signal net again. The first
round's wires serve only the extraction on which the second round
repairs, so its detailed route ends early (``flow/pucch_top/eco.tcl``,
``-droute_end_iter 20`` in commit b6cd8d1 and 14 in commit 8c8b282,
below); the second's ends after the router's iteration 52.

Detailed routes stopped
-----------------------

Two detailed routes ran side by side from their global routes and were
stopped after the figures below: the main build's (commit 273875d, no
port taps, THREADS=8) and this one's (port taps, THREADS=6, in a worktree).
Markers after each pass (``logs/11_route.log``, copies kept outside the
repository)::

    pass          1       2      3      4      5      6      7    8    9    10   11   12   13   14   15   16   17
    main build    23,656  5,597  5,000  1,758  1,159  1,039  781  750  615  489  262  160  111  100  95   95   61
    port taps     22,945  5,032  4,929  1,757  1,288  1,072  904  850  740

After pass 5, the marker report of the main build had 644 markers west of
x = 50 um and 392 between 300 and 350 um; the port taps' had 719 and 332.
After pass 15 the main build's 95 lay 23 at the west end (x < 10 um) and
72 between x = 300 and 320 um, on the nets of ``u_counters``,
``u_report_stage_1`` and ``u_regs``, where cells cover 60 to 95% of the
rows in 2 by 4 um bins of the global route's database, against 33% over
the 10 um band.

Passes 15 and 16 of the main build, the router's first on guide tiles,
took 31.7 and 20.7 minutes on one thread (the router's own cpu and
elapsed times are equal) and left 95 markers; pass 17, on stubborn tiles,
took 7.7 minutes on eight and left 61. Passes 1 to 14 took about 63
minutes. Since each repair round routes every signal net again, commit
8c8b282 ends the detailed route stage and the first round's route with
``-droute_end_iter 14``; the second round's still has 52. The router
counts its iterations from 0 and stops after the one named, so 14 gives
15 passes: in the runs below the 15th was the last. The comments of that
commit called it pass 14, and the earlier value 52 of :doc:`top_pass_stations`
gave 53 passes by the same count; commit 5aa0e98 corrects the comments.

Routed with port taps
---------------------

The port taps' top from its global route, with the detailed route ended
after the router's iteration 14 (commit 8c8b282, THREADS=8; the same
route at THREADS=6 had given the same markers after each of its first
nine passes): 3,611 s, 170 markers after its 14th pass and 106 in the
router's final report after the 15th. On the
routed database's extraction (``logs/routed.log``)::

    slack slow max: worst -115.5 ps, total -10775.4 ps, 294 failing endpoints
    slack slow min: worst -4.0 ps, total -15.0 ps, 7 failing endpoints
    slack fast max: worst 115.1 ps, total 0.0 ps, 0 failing endpoints
    slack fast min: worst -14.6 ps, total -216.3 ps, 48 failing endpoints

The worst setup path (``routed_timing_slow.rpt``) is ``scan_in[33]``
into ``u_pass_west/out_data[173]_reg/SI``, timed in the functional mode
through the scan flop: the port drives 44.6 fF (217.7 ps), a wire buffer
takes 122.3 ps, and the capture register is on a port tap. The next is
``u_dispatch/re_ready_reg`` into the RE port's data registers (-95.2 ps),
whose enable fans out to 169 loads through five buffers. Hold misses are
on ``rpt_ready`` into ``u_report_out``.

On the same extraction, one corner a session, the port registers stood
14.6 to 39.0 ps ahead of the mean arrival of the clk registers at SS
(median 21.5 ps for the west station, 18.7 ps for the RE port's) and 3.5
to 20.9 ps at FF (own measurement, midway between early and late arrival,
the same as on placement estimates above). That is 1.7 ps inside the
clocks check's window at SS, against 6.9 ps on placement estimates. The
tail is two gate clones of the west station; at a placement density of
0.45 (below) it does not recur.

Its first repair round was started: the engines' clock lead went from
477.7 to 443.9 ps with one buffer (insertion 463.5 ps), repair put in
394 buffers for slew and capacitance, 3 for setup and 14 for hold, and
read +10.4 ps of setup at SS and +10.0 ps of hold at FF on its estimates,
with 1,013 nets changed. It was stopped in its global route, once the
density trial below showed the better route.

Placement density 0.45
----------------------

Both stopped routes spent their long passes where the spine's cells stand
densest: the west end, and x = 300 to 320 um, where ``u_counters``,
``u_regs`` and ``u_report_stage_1`` fill 60 to 95% of the rows in 2 by
4 um bins while the 10 um band around them holds 33%. The spine's rows are
about 30% covered on the whole, and the top's global placement asked for
a density of 0.6. Commit 1a68293 asks for 0.45 (``place_density`` in
``flow/pucch_top/settings.tcl``), on the port taps of commit 8c8b282, in a
worktree build from the top's floorplan on (THREADS=6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.6 (port taps)
     - Density 0.45 (port taps)
   * - hold buffers after the clock stage
     - 1,273
     - 1,348
   * - setup / hold after the clock stage (ps)
     - -8.9 / -8.2
     - -33.1 / +9.6
   * - global route: overflowing edges after its full pass
     - 112 (M2 10, M4 27, M6 75)
     - 46 (M4 18, M6 28)
   * - global route: congested cells after 5, 10, 15, 20 passes and at the end
     - 998, 270, 108, 69, 61
     - 877, 256, 38, 1, 3
   * - detailed route: markers after passes 1 to 5
     - 22,945, 5,032, 4,929, 1,757, 1,288
     - 21,666, 4,286, 3,395, 780, 564

The flow takes 0.45. The spread costs setup on placement estimates after
the clock stage, which the repair rounds take on.

The full pass at density 0.45
-----------------------------

The top at density 0.45 with port taps (commits 1a68293 and c6ae8a3; the
flow files of both are the same apart from comments in the detailed route
scripts, whose change ran the detailed route again), worktree build,
THREADS=6 to the global route and 8 from the detailed route on. Its
detailed route gave the same markers after each pass as the first run
at THREADS=6 (21,666, 4,286, 3,395, 780, 564, 483, 481, 457, 456, 453,
282, 117, 46, 22 and 22) and ended with 22 in the router's final report,
in 3,046 s. Iterations 13 and 14 were on guide tiles and took 1.6 and
1.4 minutes in the first run. On the routed database's extraction
(``logs/routed.log``)::

    slack slow max: worst -169.2 ps, total -9291.5 ps, 307 failing endpoints
    slack slow min: worst -0.5 ps, total -0.5 ps, 1 failing endpoints
    slack fast max: worst 79.0 ps, total 0.0 ps, 0 failing endpoints
    slack fast min: worst -10.0 ps, total -425.6 ps, 121 failing endpoints

The worst setup path runs from ``u_report_stage_1/up_full_reg`` into
``u_report_stage_2``, through a NAND3x1 that drives 30.7 fF with a slew
of 354.9 ps: a long wire that the clock stage's repair, on placement
estimates, did not buffer. The AXI read data misses by up to 100.9 ps
from ``s_axi_araddr[6]``. The port registers stood 9.5 to 31.7 ps ahead of
the mean at SS and 1.5 to 19.1 ps at FF (same measurement as above), 9.0
ps inside the clocks check's window.

A trial with a lead of 22 ps (commit db0a790, taken out by db36345) ran
its clock stage on this placement: 1,455 hold buffers against 1,348, the
port registers 10.2 to 21.2 ps ahead of the mean at SS on placement
estimates against 13.7 to 24.7 ps with 28 ps. With 9.0 ps of margin
once routed at 28 ps, it was stopped in its global route.

The first repair round put in 522 hold buffers and estimated -9.6 ps of
setup at SS (2 endpoints) and +10.1 ps of hold at FF; its global route
of every net took 1,778 s, and it was in its detailed route at this record, and the second round, the
threshold-voltage stage and the top's sign-off run had not run.
Those followed in :doc:`top_rounds`.
