The engine on per-group selects
===============================

The engine of :doc:`engine_select_copies` missed setup by 21.8 ps on paths
from one antenna's ``odd_term`` copy, which still drove 240 selects. The
RTL at commit c802bc2 gives each of the twelve accumulator groups its own
``first_term``, ``odd_term``, ``minus_term`` and ``rotation`` registers,
each drain group its own copy of the drain antenna, and each antenna's
clock gates their own ``odd_gate`` (:doc:`rtl_freeze`). This run builds the
engine from that RTL, from synthesis through both repair rounds, with
THREADS=6, in the main build folder, from the flow of commit 875111b.
Figures are from the stage logs' ``slack`` lines on each stage's
extraction unless a sign-off run is named.

Global route
------------

The first global route of this placement ended with 50 overflowing edges
(M4 30, M2 8, M3 7, M5 5) after 50 extra iterations::

    M4   602383   119812   19.89%   8 / 0 / 30
    Total  2519702  873572  34.67%   9 / 4 / 50

All of them lay at x = 57 to 61 um, along the west edges of the two corr
buffers (``fakeram7_64x256``, x = 58.77 um), ahead of their corners, where
the lanes' wires turn to the pins on the macros' west edges. A region
adjustment of 0.1 over a band along those edges
(``set_global_routing_region_adjustment``, on M2 to M5) was tried first:
the router's resources then read 45.6 million rather than 2.5 million, and
the route ended with 11,320 overflowing edges, so it was taken out. With a
layer share of 0.20 in place of 0.25 on M2 to M5 (commit 79204bc, and the
same in the repair rounds), the same placement routed with no overflow in
1,000 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Per-antenna copies (:doc:`engine_select_copies`)
     - Per-group copies
     - Note
   * - synthesis, cells
     - 75,237
     - 75,129
     -
   * - placement slack (estimate)
     - +12.4 ps
     - +17.1 ps
     -
   * - global route, setup SS after its repair
     - -328.1 ps
     - -137.8 ps
     - global-route parasitics
   * - routed, setup SS
     - -297.7 ps (1,429 endpoints)
     - -161.4 ps (609 endpoints)
     - before the repair rounds, clock tree unbalanced
   * - first round, setup SS / hold FF
     - -32.1 / -23.7 ps
     - -30.9 ps (51 endpoints) / -35.8 ps (18 endpoints)
     - 1,253 delay buffers in the clock balance
   * - second round, setup SS on the estimate
     - +10.2 ps
     - +10.2 ps
     -
   * - final, setup SS, extracted
     - -21.8 ps (44 endpoints)
     - -0.4 ps (1 endpoint)
     -
   * - final, hold SS / FF
     - +20.0 / +9.1 ps
     - +16.1 / +6.0 ps
     -
   * - final cells, SLVT share
     - 84,639, 25.4%
     - 85,274, 27.4% (``scripts/vt_mix.py``)
     -
   * - router markers, first and second round
     - 0, 0
     - 0, 1
     - one M4 short at the south corr buffer's west edge
   * - max slew, final
     - none over
     - none over
     - flow's report at both corners

The second round's detailed route ended after 60 passes with one marker,
a short on M4 between ``net11354`` and the south corr buffer
(``g_corr_bank[1].u_sram.u_ram``), a 18 by 24 nm sliver at its west edge
(x = 58.769 um). The stage keeps it, and the sign-off run's routing check
fails on it.

Clock tree, final (``scripts/clock_report.py`` on ``final.odb`` and its
extraction, func mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Register clock slew (ps)
   * - slow
     - 489.6
     - 115.9
     - 54.2
   * - typical
     - 349.9
     - 97.9
     - 38.0
   * - fast
     - 270.9
     - 95.4
     - 30.4

The engine's insertion is 13.5 ps later at the slow corner than that of
the final engine of :doc:`final_engine` (476.1 ps), so the top's clock
stage leads the engines' clk pins by that much more.

Saturation ECO, first attempt
-----------------------------

``make eco-engine`` stopped before the patch: ``eco/saturation_flags.py``
finds no overflow flag for value 0 in this netlist::

    saturation flags: no flag for value 0 among 27 nets of the overflow cone

The patch takes each drain value's overflow flag from a net that
synthesis made. For values 0 to 2, no net of the cone whose support is the
value's bits and the shift select equals the flag over the 2^21 states,
nor does the OR of any two or three of them; the closest differs in 34%
of the states. Synthesis of this RTL appears to reduce the 24 flags into
``corr_overflow`` without a net for each value, so the ECO has to build
each value's flag from the drain registers itself.

Sign-off run
------------

``signoff run signoff/pucch_engine.toml -j3`` on ``final`` passes 24
checks, among them drc, lvs, equiv, gatesim, bench, coverage, mutants, ir,
clocks and electrical (no slew, capacitance or fanout miss at any corner).
Open or failed:

* slack: setup -0.364 ps at SS on one of 16,740 endpoints, from
  ``u_lane_sched/phase[0]_reg`` to ``g_lane[0].u_lane/booth_difference[9]_reg``;
  hold +5.6 ps;
* routing: the M4 short above;
* rtl: 44 of 7,744 registers' next states differ from the RTL, the lanes'
  ``data_i`` and ``data_q`` bits 1 to 11; the check lists ``rotated_i``
  and ``rotated_q`` bits 1 to 10 of both lanes as only in the final
  netlist. equiv, which compares the final netlist with its synthesis,
  passes, and the earlier final engine passed rtl. The cause is not found;
* record: ``runs/signoff.csv`` holds the earlier engine's setup slack
  (-37.2 ps).

Saturation ECO, second attempt
------------------------------

``eco/saturation.tcl`` now builds each value's flag (commit 7ce945d): the
shift mask from ``grid_desc[3:0]`` once (21 cells), then for each value
eleven XOR2 of bits 19 to 9 with the sign, three AO222 and an AO22 with
the mask, and an OR4, ahead of the unchanged selects: 717 cells on this
engine (0.84%). On the patched netlist written from the database, the 24
flags equal the RTL's over all 2^21 states of each value's inputs
(evaluated with the netlist reader of the removed flag script).

The ECO round (``make eco-engine``) routed and wrote ``eco.*``, but setup
fell to -254.7 ps at SS on 242 endpoints::

    u_grid_buf/_1216_/Y              (AOI21x1)   132.0  780.1
    u_correlator/saturate_mask_n3_cell/Y (INVx2, 30 loads)  215.7  995.8
    u_correlator/saturate_mask_m5_cell/Y (AND2x2, 24 loads) 146.2 1142.0
    ...
    u_correlator/drain_word[56]_reg/D                           1458.0
    -254.7   slack (VIOLATED)

The round's repair read +10.7 ps on its placement estimates, so the mask
nets, which run the length of the correlator, were not buffered. Hold is
met (+3.6 ps at FF). ``signoff run --only equiv,frozen,size`` on it:
every ``drain_word`` register matches the patched RTL's synthesis, and
one register does not, ``u_correlator.scaling_last_reg``, which reads the
drain antenna; frozen fails on the earlier ECO's except names.

Saturation ECO, buffered mask
-----------------------------

Commit f1775d8 puts a BUFx12f (SLVT) on each of the eleven mask bits
(728 patch cells). The round added 953 cells in all (1.1%), routed with
no marker, and meets hold (+4.1 ps at FF); setup is -137.3 ps at SS on
196 endpoints::

    u_grid_buf/_1216_/Y      (AOI21x1, grid_desc, slew 323 ps)  129.8   775.2
    u_correlator/saturate_mask_a_cell/Y  (NOR2x1)                146.5   921.7
    u_correlator/saturate_mask_m1_cell/Y (AND2x2)                 66.1   987.8
    u_correlator/saturate_mask_buffer1/Y (BUFx12f, 24 loads)      30.5  1018.4
    u_correlator/saturate_v9_group0_cell/Y (AO222x2)             114.6  1133.0
    hold14028/Y, hold14029/Y (hold buffers on the flag)      32.8, 39.2
    u_correlator/drain_word[81]_reg/D                                 1317.0
    -137.3   slack (VIOLATED)

The capture clock at the drain registers is 65 ps ahead of the launch at
``read_bank_reg``. The shift bits come from a weak gate of the grid buffer,
and the hold repair put its buffers on the flag, which the long setup path
shares. ``signoff run --only equiv,frozen,size``: frozen passes once the
earlier ECO's except names are taken out of ``signoff/pucch_engine_eco.toml``
(no start cell moved), and equiv fails on
``u_correlator.scaling_last_reg`` alone, as above.

Not run
-------

* The buffered ECO's full sign-off run, its views at the top (written) in
  a top, and the ECO top.
