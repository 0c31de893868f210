Top clock tree and routing
==========================

``make top-route`` takes the top from its placed database through the
clock tree, global and detailed routing to the routed and final
databases, DEF, netlist, SPEF and GDS, against the routed engine's views.
This run reached detailed routing, and no routed top exists yet. The
clock tree now keeps its shape through global routing: at the slow corner
on global-route parasitics its skew fell from 190.7 to 33.3 ps, and the
engines lead the spine registers by 374.4 to 376.1 ps for an engine
insertion delay of 367.7 ps. Setup still fails on signal paths that the
congested spine sends on detours.

The clock-tree and global-route scripts are those of commit e3df552. The
placed top was rebuilt first from the frozen RTL with the current
placement scripts. The engine's views were those of the routed engine of
:doc:`engine_route` (commit 23bd526), with the insertion delay from its
clock report: 367.7, 267.8 and 212.3 ps at the slow, typical and fast
corners. Its abstract was an edited copy, with the M3 pins narrowed to
0.018 um, as the engine now writes them, and the M1, M2 and M4
obstructions lifted 0.8 um above the pin edge. The rerun engine of
:doc:`engine_clock_balance` does not lift them, since planar access on the
narrowed pins reached every pin. Every figure that depends on the engine
is therefore provisional until the top is rerun on the current engine.

Engine abstract
---------------

The placed top holds the engine's abstract from placement. With it, pin
access stopped on the first engine pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_engine_4/cfg_corr_shift[0] (pucch_engine).

The clock stage now reads the routed engine's ``pucch_engine.lef`` into a
library of its own (``pucch_engine_routed``) and moves the eight engines
onto that master. The cell keeps its name, so the Liberty views and the
netlist match, and every later stage routes to the routed engine's own
pins and obstructions. Pin access then found access for every engine pin
(3,648 access points, none missing).

Clock tree
----------

The tree is built by ``flow/top_cts.tcl`` as in the earlier attempt: a
clone of each passing-bus gate next to every group of at most 16
registers within 15 um (110 clones), 16 spine taps fed by a binary trunk
of equal branches with a local tree below each, a trunk of its own to the
eight engine ``clk`` pins, delay ahead of the spine trunk for the engines'
lead, and ``axi_clk`` matched to the configuration registers.

.. code-block:: text

   tap means after balancing: 694 695 697 694 690 694 695 693 695 695 695 694 690 697 693 693
   spine delay buffers 4, engine pins 460.3 ps, spine registers 825.4 ps, lead 365.1 ps for 367.7
   axi delay buffers 18, axi registers 825.7 ps, configuration registers 825.3 ps

Legalization of the 18 stacked ``axi_clk`` delay buffers moved the
``axi_clk`` registers to 843.0 ps, 19.4 ps behind the ``clk`` registers.
Setup and hold repair then removed 459 buffers, resized 1,586 cells and
inserted 1,245 hold buffers.

Global routing
--------------

The congestion iterations of the global router move every net that
crosses an overflowing gcell, the clock nets included, and the spine is
full: at the end of the full run its horizontal layers carry 86 to 93%
(M2), 80 to 93% (M4) and 60 to 87% (M6) of their derated tracks along
its whole length. The clock nets can cross it only on M4 and M6, and
they were pushed onto long detours:

.. code-block:: text

   clock_trunk        pin span 187.8 um, routed 740.4 um
   engine_clock       pin span 184.4 um, routed 499.9 um
   clock_trunk_0_1_1  pin span  47.1 um, routed 160.2 um

Three ways to keep them were weighed at global route. Routing the clock
nets first with one congestion iteration and then rerouting the signals
incrementally against them did not work: after every signal net had one
pin disconnected and connected again, the incremental router reported
``rerouting 0 nets`` and the signals kept the routes of the first run. A
non-default rule on the trunk nets only orders them first in each
iteration, and the trial was stopped before it finished, so it was not
judged. The stage now routes every clock net again on its own once the
full run is done (``set_nets_to_route`` and a second ``global_route``),
and the guides of that run replace the clock nets' guides of the full
run. The 466 clock nets take 12,007 um, about 1% of the spine's
horizontal track length, which the derating of 20% on M2 to M5 and 10%
on M6 and M7 leaves to the detailed router.

.. list-table:: Clock nets above the leaves (185 nets), global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Pin span
     - Full run
     - Routed alone
   * - Total length (um)
     - 3,988
     - 11,352
     - 4,665
   * - ``clock_trunk`` (um)
     - 187.8
     - 740.4
     - 190.4
   * - ``clock_trunk_0_1_1`` (um)
     - 47.1
     - 160.2
     - 49.6

.. list-table:: ``clk`` tree, ``scripts/clock_report.py``, slow corner (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placed
     - Global route, full run
     - Global route, clock nets alone
   * - Insertion (mean)
     - 823.6
     - 1,189.8
     - 781.5
   * - Skew
     - 29.7
     - 190.7
     - 33.3
   * - Engine lead (target 367.7)
     - 364.7 to 365.5
     - 500.2 to 596.1
     - 374.4 to 376.1
   * - Register clock-pin slew
     - 52.1
     - 62.5
     - 57.1
   * - ``axi_clk`` insertion
     - 843.0
     - 832.5
     - 856.2

The full run's overflow fell from 1,199 after five congestion iterations
to 355 after ten, 79 after fifteen, 13 after twenty and 3 after
twenty-five, and each iteration after that took over five minutes. The
stage stops after twenty iterations and leaves the rest (7 on M6) to the
detailed router. Setup repair with incremental routing had not finished
its first pass over the 22,439 nets after ten minutes and was taken out
of the stage.

On global-route parasitics the clock nets routed alone also remove most
of the hold misses:

.. list-table:: Slack on global-route parasitics (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Full run
     - Clock nets alone
   * - Setup, slow: WNS / TNS
     - -438.6 / -149,458
     - -395.0 / -34,470
   * - Setup, fast: WNS / TNS
     - -259.6 / -2,803
     - -235.2 / -1,528
   * - Hold, slow: WNS / TNS
     - -284.4 / -86,153
     - -23.2 / -227
   * - Hold, fast: WNS / TNS
     - -288.0 / -68,918
     - -3.3 / -9

The setup paths that still fail end at the west passing-bus station,
from ``pass_in_data`` through a placement buffer whose wire the router
took round the spine (971.9 ps of slew at the register):

.. code-block:: text

   68.3  268.3  229.0 1394.9 ^ place8383/Y (BUFx3_ASAP7_75t_L)
         971.9  322.0 1716.9 ^ u_pass_west/out_data[258]_reg/D (SDFHx1_ASAP7_75t_R)
                      -394.6   slack (VIOLATED)

Detailed routing and final
--------------------------

Detailed routing started from this global route on three threads. The
first two passes left 25,528 and 4,439 router markers, against 18,356 and
3,363 in the earlier attempt. A kill by process pattern, meant for the
engine's detailed route of another run on the machine, ended the session
one minute into the third pass. A second attempt on four threads ended in
pin access, without a message, when the session that had started it
closed. There is therefore no routed database, and the routed and final
stages, the GDS merged with the engine's and the clock report on
extracted parasitics did not run.

.. list-table:: Stages
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time (s)
     - Result
   * - ``9_cts``
     - 281
     - setup -41.3 ps, hold +7.7 ps on placement parasitics (worst over
       both corners), TNS -2,828 ps; two threads
   * - ``10_grt``
     - about 1,960
     - pin access 141 s, full run 1,815 s (7 overflows left on M6), clock
       nets alone 6 s; two threads
   * - ``11_route``
     - 3,300 until stopped
     - 25,528 markers after the first pass, 4,439 after the second; three
       threads; ended in the third pass (see above)

The ``10_grt.odb`` of this run was written by a session that ran the
stage's commands (pin access, the full run of twenty iterations, then the
clock nets alone) on the same ``9_cts.odb``, while the stage script still
held the repair that was later taken out.

Open
----

* Setup at global route is -395.0 ps at the slow corner, on signal
  paths that the full spine sends round it. The passing bus is meant to
  run over the engines on M6, but the global router has no layer range
  for single nets and routes much of it along the spine, which fills
  M2, M4 and M6 there. Repair at this stage was too slow to keep.
* ``axi_clk`` reaches its registers 74.7 ps after the ``clk`` registers'
  mean on global-route parasitics (856.2 against 781.5 ps), where the
  clock stage balanced them to 19.4 ps on placement estimates.
* The clock root's net from the ``clk`` port to the spine has 150.7 ps
  of slew at global route (288.3 ps on placement estimates), behind the
  port's BUFx4 driving cell.
* The engine's abstract used here is an edited copy, and the top must be
  rerun from the clock stage on the rerun engine's own views and
  insertion delay.

Not run: detailed routing to its end, the routed and final stages, extraction,
timing on extracted parasitics, the GDS merge, sign-off, DRC and LVS, IR
drop, and the non-default rule on the trunk nets as a complete trial.
