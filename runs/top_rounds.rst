Top repair rounds on the current engine
=======================================

The top of :doc:`top_port_taps` (port taps, placement density 0.45, commit
c6ae8a3, whose flow files are those of commit 8b2505b) went through its two
repair rounds and the threshold-voltage stage against the views of the
engine of :doc:`engine_booth_digits`. The main build took the worktree's
``build/pucch_top`` as it stood after the routed stage (a copy, moved by
hand). The first round ran at THREADS=8, the second and the
threshold-voltage stage at THREADS=14, since nothing else ran beside them.
The first round's detailed route had given the same markers after each
pass at 6 and 8 threads (:doc:`top_port_taps`).

Rounds
------

Each round repairs on the extraction of the route before, estimates the
nets that it changes from placement, routes every signal net globally
afresh and then in detail. Figures from ``logs/eco.log``,
``logs/eco_final.log`` and ``logs/eco_vt.log``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
     - Threshold-voltage stage
   * - engines' clock lead before, SS (insertion 463.5 ps)
     - 473.0 ps, no buffer
     - 474.8 ps, one buffer to 441.1 ps
     - unchanged
   * - slew and capacitance repair
     - 392 slew violations, 361 buffers, 58 resized
     - 236 slew and 1 capacitance violations, 195 buffers, 34 resized
     - none
   * - setup / hold repair
     - 6 buffers, 2 removed / 522 hold buffers
     - 6 buffers, 9 removed / 12 hold buffers
     - 10 swaps to SLVT, none undone
   * - estimated after repair, SS setup / FF hold (ps)
     - -9.6 (2 endpoints) / +10.1
     - -26.5 (2 endpoints) / +10.2
     - n/a
   * - global route of every signal net
     - 2,369 s, 1 overflowing edge (M6)
     - 1,496 s, no overflow
     - n/a
   * - detailed route
     - 15 passes, 1,963 s, 36 markers
     - 53 passes, 2,585 s, 0 markers
     - no net routed again
   * - extracted, SS setup (ps)
     - -387.3 (109 endpoints)
     - -74.1 (13 endpoints)
     - -38.5 (6 endpoints)
   * - extracted, hold SS / FF (ps)
     - +12.7 / -8.8 (3 endpoints)
     - +9.9 / +4.6
     - +9.9 / +4.6

The first round's estimate of -9.6 ps became -387.3 ps once routed. The
worst path runs from ``u_report_stage_1/up_full_reg`` into
``u_report_stage_2``, and a NAND3x2 that drives 48.1 fF of new wire takes
306.0 ps (slew 356.2 ps) where the estimate saw a short net. The second
round buffered it on the extraction. Its own estimate of -26.5 ps became
-74.1 ps, and the threshold-voltage stage took the register paths to
their margin.

The launch and capture clocks of that path part after the spine's trunk
buffer, 357.6 ps into a tree of about 910 ps at SS (``clock_trunk_0`` and
``clock_trunk_1`` each feed one half of the spine, then a delay chain per
tap). The 5% derates therefore act on about 550 ps of each branch, and the
path loses 123 ps between late launch and early capture, of which
clock reconvergence pessimism gives back 41.1 ps.

What misses on the final top
----------------------------

After the threshold-voltage stage (``logs/eco_vt.log``, ``final_timing_slow.rpt``
and one own session at SS on ``final.odb`` and ``final.spef`` for the
sixth), six endpoints miss setup. Five are port paths, which that stage
leaves alone:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
     - Cause
   * - ``u_engine_4/scan_out[3]`` to ``scan_out[19]``
     - -38.5
     - the output buffer, a BUFx2, stands far from its pin and drives 55.6 fF (slew 373.2 ps at its output, 494.1 ps at the pin)
   * - ``re_valid`` to ``u_dispatch/re_ready_reg``
     - -34.6
     - a BUFx4f drives 23.8 fF to the RE port's control logic
   * - ``scan_in[1]`` into ``u_engine_0``
     - -34.2
     - one BUFx16f drives 84.4 fF of wire to the engine pin, where the slew is 887.6 ps
   * - ``scan_in[31]`` into ``u_engine_7``
     - -31.7
     - the same kind of wire
   * - ``rpt_ready`` to ``u_report_out/report_event_reg``
     - -19.9
     - a hold buffer and two small wire buffers on the path
   * - ``u_report_stage_1/up_full_reg`` to ``u_report_stage_2``
     - -4.1
     - a register path that the threshold-voltage stage left short of its margin

Three are scan ports timed in the functional mode. The functional SDC
holds ``scan_en`` at 0, but OpenSTA still times the SI setup checks of the
scan flops, since the cells' setup arcs carry no condition. The long
unbuffered wires on the scan ports are real in every mode, and they are
also the worst slew figures of the electrical check. Repair in the second
round saw these nets on placement estimates, and the full global route
that followed took them elsewhere.

Clock figures of the final top (``clock_report.txt``): clk insertion
907.2 ps at SS, 661.9 ps at typical and 519.8 ps at fast, skew 48.9,
37.0 and 31.2 ps, register clock-pin slew 56.5, 38.2 and 29.2 ps. The
engines' clk pins lead the spine's registers by 431.0 to 446.2 ps at SS
(target 463.5 ps) and 301.9 to 315.5 ps at typical (target 328.7 ps). The
final top has 21,339 standard cells of 3,100.1 um2 without fill and taps
(own count), 1,816 of them SLVT (8.5%, ``scripts/vt_mix.py``).

Sign-off
--------

``signoff run -j 8 signoff/pucch_top.toml -D engine_view=final_views/pucch_engine --record``
on the final top (flow of commit 8b2505b) passed 26 checks, among them drc
(80 minutes), lvs, routing (0 of 22,469 nets open, no short), clocks, ir,
equiv, gatesim, bench, coverage and mutants::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        28 of 30 items passed
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row pucch_top:levels: remove the row
    SIGNOFF FAIL pucch_top (not signed off): 26 passed; failed: levels; open: slack, electrical

The levels check now passes on its own, so its pending row was removed,
with those of the ECO top's lvs and levels, which pass too. The same run
again with the updated pending rows (``-j 10``) gave the same figures::

    SIGNOFF OPEN pucch_top (not signed off): 27 passed; open: slack, electrical

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func SS
     - -34.7 ps, 5 of 8,968 endpoints, -124.7 ps in all
   * - output setup, func SS
     - -38.5 ps, ``u_engine_4/scan_out[3]`` to ``scan_out[19]``, 1 of 653
   * - setup, func TT / FF
     - +62.2 / +117.5 ps
   * - hold, func SS / FF
     - +10.0 / +4.6 ps
   * - slew over 0.32 ns, SS / TT / FF
     - 49 / 18 / 17 pins, worst 0.606 ns at ``place10074/A``
   * - port registers from the mean clock arrival, SS
     - 26.1 ps (window 40.7 ps), ``u_dispatch/port_data[98]_reg``
   * - register clock-pin slew, TT
     - 38.2 ps (limit 60 ps)
   * - static IR drop, VDD / VSS
     - 1.69% / 2.02% (share 2.4%)
   * - router violations
     - 0

The ECO top (``make eco-top``, 124 s) was judged without drc, coverage
and mutants (SIGNOFF PARTIAL, 25 passed): lvs, frozen, equiv and levels
pass, and slack and electrical miss as on the final top (setup -34.8 ps and output setup -38.4 ps at SS,
the same 49 slew pins). A first run with mutants beside the final top's
sign-off run had two proof processes at 23 and 8 GB and was stopped before
the machine ran out of memory.

Own checks on the final pair: ``make scan-shift-final`` passes (the top's
four clk chains and one axi_clk chain, and the engines' 32 chains through
their black boxes), ``make pass-bus-final`` passes (512 of 512 bits
through exactly three registers), and ``make ir-split`` passes (engine
0.318% plus top 2.018%, 2.336% of the supply against 3%). ``make
flat-timing`` fails:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup (ps)
     - Hold (ps)
   * - SS func
     - -194.6 (TNS -1,433.0)
     - +1.4
   * - SS shift
     - +806.2
     - +1.4
   * - FF func
     - +50.9
     - -6.7 (TNS -10.5)
   * - FF shift
     - +1,353.7
     - -6.7

The worst setup path runs from ``scan_in[1]`` into the first scan flop of
``u_engine_0``, over the wire of 887.6 ps slew above, now timed through
the engine's own wires. The hold misses are engine report outputs into
``u_report_stage_1`` at FF.

Trials of a port repair on the final database
---------------------------------------------

A repair of the final database with port paths included was tried outside
the flow (own script on copies of ``final.odb`` and ``final.spef``,
THREADS=4). On the extraction, slew repair put in 114 buffers for 143 slew
violations and resized 19 cells, and setup repair resized 13 cells and
estimated +2.5 ps at SS.

#. Repair inside an incremental global route stopped in setup repair on
   GRT-0703 (no segment of the routing reaches a pin position).
#. With the incremental route started after repair, legalization of every
   cell moved 5,610 cells (up to 96.9 um) and changed 9,717 nets, 404 of
   them clock nets. It was stopped in its detailed route.
#. With every cell but the new and resized ones locked, 153 cells and 302
   nets changed. The 302 nets were routed globally alone (21 s, congested)
   and their old wires destroyed. The detailed route around the other
   nets' wires rose from 224 to 5,084 markers over the first 80% of its
   first pass, in 8 minutes, and was stopped. The repair stage's earlier
   trials of a route of changed nets alone ended the same way
   (``flow/eco.tcl``).
#. Setup repair by resizing alone (no buffering, cloning or buffer
   removal), with no global route so that the changed nets would keep
   their stored guides, ended in a segmentation fault in the global
   router's database callback (``grt::GlobalRouter::addDirtyNet`` from
   ``dbInst::swapMaster``) on its first threshold-voltage swap.

None of the trials is in the flow.

Open
----

The six setup endpoints and the 49 slew pins need a repair that sees
the extraction and keeps the routes of every other net. The repair stage
routes every signal net again, so a third round would move the problem
rather than close it.
