Routed top: detailed route, first sign-off run and flat timing
==============================================================

``make top-route`` took the top from its synthesized netlist through
placement, the clock tree, global and detailed routing to the routed
database (``routed.*``: fill, DEF, netlist, SPEF and the GDS with the
engines' layout merged). Detailed routing ended with no marker. The top's
repair stage had not finished its detailed route when this record was
written. Figures are at the slow corner unless a
row says otherwise.

The run used the flow scripts of commit f1867ab; the top's own stage
scripts are those of commit e3df552. It ran from a checkout of its own, and
make was told to hold the engine's files as they were (``make -o``): the
engine's views and layout are those of the repaired engine of
:doc:`engine_clock_balance` (commit e3df552), with its insertion delay of
425.1, 306.0 and 239.5 ps at the slow, typical and fast corners. The
engine of :doc:`engine_tree_relocation` came later, so every top figure
here rests on the earlier engine. Threads were pinned at six.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Time (s)
     - Result
   * - ``9_cts``
     - 356
     - engine clk pins 465.6 ps, spine registers 888.6 ps: lead 423.0 ps for
       425.1; 6 spine and 19 ``axi_clk`` delay buffers, ``axi_clk``
       registers 882.3 ps, configuration registers 888.5 ps; setup -159.1
       and hold -69.6 ps before repair, -48.3 and +7.7 ps after it
       (placement parasitics), 591 hold buffers
   * - ``10_grt``
     - 2,132
     - 5 overflows left after twenty congestion iterations; the clock
       nets, routed again alone, take 11,992 um for a pin span of 7,040 um
       (19,199 um in the full run)
   * - ``11_route``
     - 3,686
     - router markers by pass: 24,686, 4,045, 3,165, 626, 229, 123, 98, 57,
       57, 6, 4, 4, 2, 2, 0
   * - ``routed``
     - 111
     - extracted: setup -287.8 ps (898 endpoints, TNS -45,531 ps), hold
       -5.4 ps; at the fast corner setup -124.3 ps (36 endpoints) and hold
       -2.7 ps (37 endpoints)

Repair stage
------------

``flow/eco.tcl`` on the routed top stopped twice before it repaired
anything. Its slack report took the property of a whole list of paths,
which fails where there is more than one path group (the top has one for
each clock). Then its incremental global route ended with GRT-0116 on the
few overflows that the top's full global route leaves to the detailed
router. Both were fixed in commit f1867ab. The third run repaired on the
global route of the changed nets and the extracted parasitics of the
rest:

.. code-block:: text

   slack repaired slow setup: worst -210.4 ps, total -16977.3 ps, 533 endpoints
   slack repaired slow hold: worst 12.4 ps, total 0.0 ps, 0 endpoints
   slack repaired fast setup: worst -22.3 ps, total -22.3 ps, 1 endpoints
   slack repaired fast hold: worst 10.0 ps, total 0.0 ps, 0 endpoints
   cells: 20971 before, 22371 after, 1400 added, 0 removed, 78 resized,
          146 swapped to another threshold voltage

Its full detailed route on the kept guides was still running when this
record was written. Markers after each pass, against 24,686, 4,045 and
3,165 in the first three passes of the stage ``11_route``:

.. code-block:: text

   29386 8520 7039 3031 2123 1846 1641 1439 1321 1126 525 435 335

So the top has no repaired (``final``) database from this session.

Clock tree on extracted parasitics
----------------------------------

``scripts/clock_report.py`` on ``routed.odb`` and its SPEF, one session a
corner, functional mode (shift mode gives the same figures):

.. code-block:: text

   corner  clock port  registers  insertion  earliest  latest  skew  engine lead     lead target  reg slew  tree slew
   slow    clk              3725      874.1     847.4   891.0  43.6  429.9 to 436.4        425.1      56.6      134.1
   slow    s_axi_aclk         90      871.8     869.8   874.3   4.4                                 23.4      181.8
   typical clk              3725      639.5     620.5   654.5  34.0  300.7 to 306.5        306.0      38.1      118.9
   typical s_axi_aclk         90      611.1     608.9   613.6   4.7                                 18.0      151.2
   fast    clk              3725      503.5     488.1   519.0  30.8  226.8 to 232.2        239.5      29.0      112.5
   fast    s_axi_aclk         90      461.8     459.5   464.3   4.8                                 15.6      137.5

The engines lead the spine registers by their insertion delay within 12 ps
at every corner. ``axi_clk`` meets ``clk`` at the slow corner (2.3 ps
apart) and comes 41.7 ps early at the fast one.

Sign-off of the routed database
-------------------------------

``signoff run signoff/pucch_top.toml -D engine_view=final_views/pucch_engine
-D stage=routed`` ran on the routed database with every check but drc
(``--only``), on four jobs, in about 15 minutes. Passed: design, bench,
coverage, mutants, size, equiv, rtl, placement, grid, routing, antenna,
power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. Figures of that run: 20,963 placed cells, 806,605 um of wire on
M2 to M7, no router marker, 39.9 mW on the bench workload, clock skew
40.9 ps and port skew 23.7 ps.

Found by the run:

* slack: setup -289.3 ps (776 of 8,985 endpoints), from ``pass_in_data``
  into the west passing-bus station, -191.3 ps at typical and -124.3 ps at
  the fast corner; output setup -113.7 ps at ``pass_out_data``; hold -5.4
  ps, worst at the engines' report outputs into the report stages.
* electrical: 657 pins over the slew limit, worst 0.805 ns on the passing
  bus's wires round the spine.
* ir: VDD 2.80% (19.6 mV) against the top's share of 2.4%, at (30.1,
  196.8 um).
* gatesim: every test fails from the all-ones start, on both netlists, at
  2 ns, on the ``double_credit`` assertion of an engine's decision unit,
  which the top's run simulates from the engine's RTL. The all-ones start
  appears to set the assertion's guard register too, so that the
  assertion is live before the pipelined reset arrives. The engine's own
  run, on its netlist, passes from the same starts.
* macros: the top's database holds the engine's placement abstract as a
  master beside the routed abstract that the clock stage moves the
  engines to, and the check compared the layout's abstract with the
  placement one (obstructions differ on 11 layers).
* structure and crossings: the AXI responses (constant OKAY), the unread
  address, data and strobe bits, the reserved report bits 63:62 and the
  shift mode's two clock pins, which take one tester clock, were not yet
  described in the configuration. They are now (``signoff/pucch_top.toml``).
* levels: the engine layout that the top merges has had no full run of its
  own.

A second run, with those entries in the configuration and the pending
list brought up to date, on six jobs with ``--record``, in about 17
minutes:

.. code-block:: text

   SIGNOFF PARTIAL pucch_top (not signed off): 21 passed; open: gatesim,
   macros, ir, slack, electrical, levels; not applicable: lock, frozen,
   antenna, rebuilt, faults, record; not run: drc

structure and crossings passed. During this run too the kernel killed a
Yosys process for lack of memory (13.2 GB); every item of the run reports
a result. lock was not applicable only because the
run's checkout had no copy of the locked limits beside it. Its figures are
the top's rows of ``runs/signoff.csv``.

drc was run on its own (``--only drc``, two jobs). The deck split the
top's GDS, with the eight engines merged, into 578 windows, which took
about 1.2 minutes each on one job; the run was stopped after four windows,
since on the cores left it would have taken hours. drc of the top has not
been judged.

Flat timing
-----------

``make flat-timing`` with the routed top's netlist and SPEF and each
engine from the netlist and SPEF of the repaired engine of
:doc:`engine_clock_balance` (``FLAT_TOP_NETLIST=build/pucch_top/routed.v
FLAT_TOP_SPEF=build/pucch_top/routed.spef``), from
``build/flat_timing/summary.txt``:

.. code-block:: text

   corner mode      setup       TNS     hold       TNS  time s
   slow   func     -434.6 -578688.2    -25.2   -3274.9     678
   slow   shift     415.3       0.0    -25.2   -3274.9     689
   fast   func     -201.2   -1605.5    -13.3   -4673.4     506
   fast   shift     915.2       0.0    -13.3   -4673.4     497
     slow func worst setup: scan_in[14] to u_engine_3/u_decision/dtx_level[7]_reg/SI
     slow func worst hold: u_engine_0/u_decision/rpt_valid_reg/QN to u_report_stage_0/north_full_reg/D

The worst setup path in functional mode runs from a scan input, which
the functional constraints time at a tenth of the period, to an engine's
scan flop. Flat hold at the engines' report outputs is -25.2 ps, against
-5.4 ps with the engine's Liberty view: the views read hold about 20 ps
better than flat timing there.

While flat timing, this sign-off run and two routing runs shared the
machine, it ran out of memory, and the kernel killed a Yosys process
(8.5 GB) and the engine's repair run of :doc:`engine_tree_relocation`
(11.4 GB). Every item of the sign-off run above reports a result.
