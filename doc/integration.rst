Integration notes
=================

The detector is delivered as one hardened top level, ``pucch_top``, that
contains eight placements of the hardened engine ``pucch_engine``. Its
ports and registers are given in :doc:`interface`, and its function in
:doc:`spec`.

Hand-off views
--------------

The delivered design is the saturation ECO: the ECO engine in all eight
places of the ECO top (``eco.*``). The views before the ECO (``final.*``)
are written too. ``LEVEL`` is ``pucch_engine`` or ``pucch_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Status
   * - netlist
     - ``build/LEVEL/eco.v``, ``build/LEVEL/final.v``
     - routed, both levels
   * - DEF
     - ``build/LEVEL/eco.def``, ``build/LEVEL/final.def``
     - routed, both levels
   * - LEF
     - ``build/pucch_engine/{eco,final}_views/pucch_engine.lef``
     - engine, from the routed database; none of the top
   * - Liberty
     - ``build/pucch_engine/{eco,final}_views/pucch_engine_{slow,typical,fast}.lib``
     - engine, from the routed database and its SPEF, one corner a session;
       none of the top
   * - SDC
     - ``constraints/LEVEL_{func,shift}.sdc``
     - both levels, both modes
   * - SPEF
     - ``build/LEVEL/eco.spef``, ``build/LEVEL/final.spef``
     - extracted from the routed database, both levels
   * - GDS
     - ``build/LEVEL/eco.gds``, ``build/LEVEL/final.gds``
     - both levels; the top's holds the engine's layout

``make`` builds every view from a clean checkout. The top's synthesis and
placement take the engine's views of its placed database
(``build/pucch_engine/pucch_engine.lef`` and ``pucch_engine_CORNER.lib``);
its clock tree, routing and repair take those of the routed engine.

Clocks and resets
-----------------

``clk`` and ``s_axi_aclk`` must come from one clock controller, with every
rising edge of ``s_axi_aclk`` on a rising edge of ``clk``. Paths between
them are timed as synchronous and there is no synchronizer. Both resets
are synchronous and must be held for their minimum lengths
(:doc:`interface`, Resets).

Port budgets count from the mean clock arrival at the registers of each
clock, the port registers among them. The next level up must therefore
drive ``clk`` and ``s_axi_aclk`` into the detector early by the detector's
insertion delay at each corner. On the routed final top (extracted
parasitics, one corner loaded at a time, ``scripts/clock_report.py``, run
``runs/make_signoff.rst``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - ``clk`` insertion (ps)
     - ``s_axi_aclk`` insertion (ps)
     - ``clk`` registers, earliest to latest (ps)
   * - SS
     - 905.9
     - 876.5
     - 876.4 to 928.6
   * - TT
     - 662.1
     - 622.0
     - 640.2 to 678.5
   * - FF
     - 520.4
     - 474.9
     - 503.1 to 534.7

The insertion is the mean arrival over the top's own registers of the clock
(3,725 on ``clk``, 90 on ``s_axi_aclk``). The engines' ``clk`` pins are
reached 425.8 to 440.1 ps before that mean at SS, against the engine's own
insertion of 461.7 ps, so the engines' registers are clocked 21.6 to
35.9 ps after the top's. The ECO top keeps the final top's cells, wires
and clock tree, so these figures stand for it too.

The two pins may be skewed against each other only as far as the paths
between the clocks allow. The worst slack of those paths, in the functional
mode, bounds it:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Corner
     - ``s_axi_aclk`` may arrive later than ``clk`` by (ps)
     - ``s_axi_aclk`` may arrive earlier than ``clk`` by (ps)
   * - SS
     - 67.6
     - 103.7
   * - TT
     - 59.7
     - 41.6
   * - FF
     - 55.9
     - 7.3

A later ``s_axi_aclk`` eats the hold slack of ``clk`` to ``axi_clk`` paths
(into the AXI read data registers) and an earlier one that of ``axi_clk``
to ``clk`` paths (into the configuration registers, 7.3 ps at FF). The pins
must therefore arrive within 55.9 ps late to 7.3 ps early of each other at
every corner, with the detector's insertion above taken out by the next
level's tree. The margin for an early ``s_axi_aclk`` is small: a tree that
cannot hold it should balance ``s_axi_aclk`` late rather than early.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Side
     - Input (ps)
     - Output (ps)
   * - ``re_*``
     - west
     - 366
     - 366
   * - ``pass_*``
     - west in, east out
     - 285
     - 285
   * - ``rpt_*``
     - east
     - 326
     - 326
   * - ``s_axi_*`` (on ``axi_clk``)
     - south
     - 815
     - 815
   * - ``rst_n``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - south
     - 81.4
     - 81.4
   * - ``scan_in[36]``, ``scan_out[36]`` (on ``axi_clk``)
     - south
     - 162.8
     - 162.8

``rst_n`` reaches registers at both ends of the spine, so it must come
from a register beside the detector's pin. Each figure is the time taken outside the detector, so the detector has
the rest of its clock's period less 25 ps of uncertainty. The minimum
delay on every input is 0. Inside the top, each engine port has half the
period on each side, with a minimum of 0 for hold, and ``scan_en`` a
quarter, since it fans out to every scan flop of the engine.

SRAM power
----------

The IR-drop runs add these powers to each macro instance, as the
specification states them: 2.2 mW for each ``fakeram_256x128``, 1.8 mW
for each ``fakeram7_64x256`` and 1.2 mW for each ``fakeregfile_128x64``,
10.4 mW an engine and 83.2 mW for the detector. The macros' own views are
typical-only, so every timing figure through a macro is an estimate, with
a 10% derate in place of slow and fast views.

Supplies
--------

VDD and VSS are fed from an M8/M9 mesh over the whole top, on bumps at
most 50 um apart. Static IR drop is limited to 3% per rail, 0.6% in the
engine and 2.4% at the top.
