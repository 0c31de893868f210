The engine with the Booth-digit change and the SLVT cap
=======================================================

The engine of :doc:`engine_group_copies` was open on two sign-off checks:
rtl, which paired no register with the lane's ``booth_sum[57]`` (digit 12
of element 3 of cosine + sine, which synthesis merges with digit 11), and
routing, one M4 short at the south corr buffer's west edge. The RTL change
that registers only digits 11 to 0 (commit 25b1cc7, its reason in
:doc:`rtl_freeze`) passed the rtl check on its synthesized netlist, but
its placed engine held 29.4% SLVT cells, over the 28% that CI checks at
placement.

Trial engine without a cap
--------------------------

A worktree at commit 16113b1 (the Booth-digit change, the engine's last
stage routing its markers' nets again), with its own build folder and
THREADS=6, built the engine through to its views. Figures from the stage
logs' ``slack`` lines on each stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Markers
     - SLVT
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 31.8% (24,326 of 76,543)
   * - detailed placement
     - n/a
     - n/a
     - n/a
     - 29.4% (23,212 of 79,032)
   * - after the first repair round
     - -17.8
     - -29.4
     - 0
     - n/a
   * - final (threshold-voltage stage, 2 swaps)
     - +2.2
     - +2.5
     - 0
     - 27.38%

The final share is under the requirements' 28%. It falls after placement
as the clock tree and the repairs add cells. The placed database is over
the limit.

SLVT cap at the resize stage
----------------------------

Commits 06437dd and b0d6522 add ``cap_slvt_share`` (``flow/vt.tcl``) to the
resize stage, after setup repair. While the share is over 26%, the SLVT
cells whose setup slack is over 60 ps go back to LVT of the same layout,
most slack first, 500 at a time, with the parasitics estimated again
between batches. Clock cells are left as they are. The first try, without
the estimates between batches, read -156.2 ps in the stage's own log. A
new session's estimate of the same saved database read +22.7 ps. Commit
b0d6522 adds the estimates. The second run's log:

::

    SLVT cells back to LVT: 2664, SLVT share 26.00%
    worst slack max 22.67
    tns max 0.00

This run, from the worktree's synthesis (the same RTL), at commit b0d6522,
THREADS=8, moved afterwards into the main build folder. ``make
engine-route`` in the main checkout then found nothing to rebuild. Stage
times, in seconds: resize 119, detailed placement 18, clock 391, global
route 933, detailed route 1,581, routed 124, first round 1,939, second
round 1,577, threshold-voltage stage 205.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Markers
     - SLVT
   * - detailed placement (placement parasitics, ideal clocks)
     - +21.1
     - n/a
     - n/a
     - 26.0% (20,548 of 79,032)
   * - clock tree (placement parasitics)
     - +0.5
     - +7.9 at SS
     - n/a
     - n/a
   * - global route (after its repair)
     - -207.0
     - -52.8 at SS
     - n/a
     - n/a
   * - detailed route, extracted (routed)
     - -178.4 (560 endpoints)
     - -42.9 / -55.0
     - 0 after 7 passes (17,889, 3,150, 2,141, 54, 14, 14, 0)
     - n/a
   * - first repair round
     - -16.4 (19 endpoints)
     - +17.8 / -23.4 (122 endpoints)
     - 0
     - n/a
   * - second repair round (434 cells added, 7 resized, 1 Vt swap)
     - +2.8
     - +16.1 / +7.7
     - 0
     - n/a
   * - final (threshold-voltage stage, 1 swap)
     - +9.5
     - +16.1 / +7.7
     - 0
     - 25.8% (22,129 of 85,727)

The last stage found no marker from the round before, so it routed no
net again. Clock-tree figures of the final database are in
``build/pucch_engine/clock_report.txt`` (``make engine-route``).

Sign-off run
------------

``signoff run -j 3 signoff/pucch_engine.toml --out build/signoff/pucch_engine
--record`` at commit b0d6522's engine (the commits after it change only the
top's flow and records), with the pending rows of the engine's rtl and
routing taken out first:

::

    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 189 of 24328 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pucch_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +9.5 ps and hold +7.7 ps (the worst over the corners),
cell area 10,944 um2, 76,543 cells synthesized, power 64.8 mW, IR drop
0.27% on VDD and 0.32% on VSS (at most 0.6%), clock-pin slew 35.9 ps at
typical, port-register skew 15.0 ps at SS (at most 40.7 ps), lines 97.8%
and branches 98.5% covered. The mutants check keeps the same three
survivors as before (the lane's saturation constant bit 6, and two in the
decision's control), each listed in :doc:`bench_and_mutants`. The record
check is not applicable in a run with ``--record``, which wrote the 15
figures to ``runs/signoff.csv``.

Saturation ECO on this engine
-----------------------------

``make eco-engine eco-engine-views`` (THREADS=6) in the main build folder,
on this engine's final database, and ``make eco-synth`` for the patched
RTL's synthesis (77,070 cells, 30.0% SLVT):

* ECO round (2,017 s): 85,733 cells before, 86,573 after, 840 added
  (0.98%), 0 removed, 2 resized, 5 swapped to another threshold voltage;
  detailed route 35 markers after its first pass, 0 after the last; setup
  -15.5 ps at SS (17 endpoints), hold +17.4 ps at SS and +7.9 ps at FF.
* Threshold-voltage stage (210 s): 21 swaps, none undone; setup +4.0 ps,
  hold +7.9 ps at FF; SLVT 25.70%; no marker, so no net routed again.

``signoff run -j 3 signoff/pucch_engine_eco.toml --out
build/signoff/pucch_engine_eco --record``, with the pending rows of the
ECO's equiv, rtl and routing taken out first:

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS pucch_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +4.0 ps, hold +7.9 ps, cell area 11,051 um2, IR drop
0.27% and 0.31%, 75,643 cells under the size bar of 78,000 (buffers and
ties aside). The equiv miss of the earlier ECO (``scaling_last_reg``, two
syntheses taking the drain antenna's bit 1 from different equal
registers) does not occur here. The mutants keep the same three
survivors as the engine's.

Scan shift simulation (``scripts/scan_shift.py``) on both final netlists:
four chains of 1,897 to 1,898 flops each, every one PASS, in
``build/pucch_engine/final.v`` and ``build/pucch_engine/eco.v``.
