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

Port budgets count from the mean clock arrival at the port registers. The
next level up must therefore drive ``clk`` into the detector early by the
detector's insertion delay at each corner, which is stated here once the
top's clock tree is built.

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
