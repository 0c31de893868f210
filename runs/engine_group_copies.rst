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

Threshold-voltage stage
-----------------------

The second repair round's result missed setup by 0.4 ps on one endpoint.
Commit 893da82 adds a stage after it (``flow/eco_vt.tcl``): the round now
writes ``rerouted.*`` and the stage writes ``final.*``. It swaps the
slowest cell of each register-to-register path under a 3 ps margin at the
slow corner to the SLVT flavour of the same layout, one cell at a time,
timed again after each, and undoes a swap that takes a pin under 5 ps of
hold. Port paths are left alone, so the views stay as they were. Stage
log (``build/pucch_engine/logs/eco_vt.log``)::

    swap g_lane\[0\].u_lane/_22746_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL, 74.8 ps on the path
    swap u_correlator/_37958_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL, 70.7 ps on the path
    swap u_correlator/_44470_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_SL, 60.6 ps on the path
    vt swaps: 3 kept, 0 undone for hold, 0 port endpoints within the margin left alone, SLVT share 27.43%
    slack slow max: worst 4.8 ps, total 0.0 ps, 0 failing endpoints
    slack fast min: worst 6.0 ps, total 0.0 ps, 0 failing endpoints

The LEF, the three Liberty views and the insertion delays are
byte-identical to those before the stage, so the top's stages did not
change. ``signoff run signoff/pucch_engine.toml --record`` on it::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row pucch_engine:slack: remove the row
    OPEN  routing      5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
    FAIL  record       0 of 1 items passed
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.004826 hold_slack_ns=0.005555 ...
    SIGNOFF FAIL pucch_engine (not signed off): 25 passed; failed: slack, record; open: rtl, routing

Both failures are pending rows that no longer fail; they are removed, and
``runs/signoff.csv`` holds the renewed figures. Setup is +4.8 ps and hold
+5.6 ps at sign-off.

The stage can also route again the nets that the round before's router
report names (``ECO_VT_MARKERS=1``). On this database that took net11354,
the one M4 short at the south corr buffer's west edge: 0 markers after
14 minutes. It also changed the engine's slow view (the net is a write
data net of the corr buffer), which the top's clock, global route and
detailed route stages read, so the final stage leaves the short in place
until the top is next rebuilt from its clock stage. The rerouted database
was not kept.

Saturation ECO, shift buffers
-----------------------------

The buffered ECO's worst path started at the grid buffer's shift bits:
``grid_desc[3:0]`` are driven there by AOI21x1 gates, each with one load in
the final database (1.0 to 2.0 fF), and the patch put the decoder's gates
on them at the far end of the correlator (20 fF, 323 ps of slew). Commit
f7c75b4 puts a BUFx4f (SLVT) beside each shift bit's driver and moves the
decoder, in SLVT with its two widest gates upsized, among the drain
registers next to the mask buffers (732 patch cells). The ECO round added
953 cells (1.1%), left 2 router markers at the south corr buffer's west
edge, and read, in its stage log::

    u_grid_buf/_1216_/Y                  (AOI21x1)   42.3   688.3
    u_grid_buf/saturate_shift_buffer3/Y  (BUFx4f)    31.9   720.2
    u_correlator/saturate_mask_a_cell/Y  (NOR2x2)    80.0   800.2
    u_correlator/saturate_mask_buffer2/Y (BUFx12f)   23.3   860.7
    u_correlator/saturate_v9_group0_cell/Y (AO222x2) 144.0 1004.7
    hold14022/Y, hold14023/Y (hold buffers on the flag)  33.7, 39.4
    u_correlator/drain_word[81]_reg/D                        1190.0
    -9.9   slack (VIOLATED)

with 13 endpoints under 0 (-82.1 ps in all) and hold met (+3.4 ps at FF).
The round now writes ``eco_routed.*``, and ``eco.*`` comes from the VT
stage with its marker nets routed again (commit 2e65898). Its log
(``build/pucch_engine/logs/eco_vt_saturation.log``)::

    swap u_correlator/saturate_v9_group0_cell AO222x2_ASAP7_75t_L to AO222x2_ASAP7_75t_SL, 84.5 ps on the path
    swap u_correlator/_56330_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_SL, 53.0 ps on the path
    ... 7 more
    vt swaps: 9 kept, 0 undone for hold, 0 port endpoints within the margin left alone, SLVT share 27.28%
    router markers of the round before: 2, signal nets routed again: 2
    router violations: 2
    slack slow max: worst 4.5 ps, total 0.0 ps, 0 failing endpoints
    slack fast min: worst 3.4 ps, total 0.0 ps, 0 failing endpoints

Routing the two marker nets again gave the same two markers: an M4
spacing of ``u_correlator/saturate_shift1`` and an M4 short of net8068,
both against the south corr buffer's obstruction within 20 nm of its west
edge. A trial with M5 obstructions in a 70 nm strip along that edge
during the route (the M4 pins of the edge leave no room for M4 pieces)
had 10 markers after its sixth and seventh passes and was stopped.

Its full ``signoff run signoff/pucch_engine_eco.toml`` (-j 3)::

    OPEN  equiv        5 of 6 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row pucch_engine_eco:slack: remove the row
    FAIL  rtl          5 of 6 items passed
            fail registers: 44 of 7744 registers' next states differ from the RTL: g_lane[0].u_lane.data_i[10], ...
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 1 ... inst:g_corr_bank[1].u_sram.u_ram and u_correlator/saturate_shift1 at 58.754 45.468 um
            fail rules/Short/M4: 1 ... inst:g_corr_bank[1].u_sram.u_ram and net8068 at 58.778 53.820 um
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       13 of 16 items passed
            fail setup_slack_ns: 0.00448, recorded as -0.0268 (within 0.0163)
            fail synth_cells: 75293, recorded as 77425 (within 1.55e+03)
    figures: ... cell_area_um2=10983 ... setup_slack_ns=0.00448 hold_slack_ns=0.003374 ...
    SIGNOFF FAIL pucch_engine_eco (not signed off): 25 passed; failed: rtl, routing, slack, record; open: equiv

Setup (+4.5 ps) and hold (+3.4 ps at FF) are met. The slack row is taken
out of ``signoff/pending`` and rows for rtl (the engine's lane cause) and
routing are added; the record's slack and cell figures are renewed by
``--only slack,size --record``. frozen, lvs, electrical, ir, clocks and
crossings pass.

The rtl check's lane registers
------------------------------

The full run's rtl check lists the RTL's ``booth_sum[57]`` (element 3,
digit 12) as a register with no partner in the final netlist, then
``turn_i[3]`` bits 8 to 17 and ``rotated_i``/``rotated_q[3]`` bits 1 to 10,
which depend on it, and ``data_i``/``data_q`` read those. The cosine and
sine are seven bits each, so their sum is at most 254 and bits 9 and 8 of
the ten-bit value are 0: digit 12 equals digit 11, and digits 13 and 14
are 0. Synthesis merges the two registers and removes the constant ones
(the final netlist has ``booth_sum`` bits 0 to 11, 15 to 26, 30 to 41 and
45 to 56); the check paired the merges of elements 0 to 2 and not that of
element 3.

A trial in a separate worktree (its own build folder, THREADS=6)
registered only digits 11 to 0 (``booth_sum_low``) and formed digit 12 from
digit 11, with 13 and 14 at 0, which changes no function. ``signoff run
--only rtl -D stage=2_floorplan`` on its synthesized netlist::

    pass registers 7557 of 7778 registers' next states proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles

and bench, coverage and mutants pass on it. Its synthesis came out at
76,543 cells (75,129 before) and 31.8% SLVT, and its placed engine at
29.4% SLVT (23,212 of 79,032), which fails the CI's check of the share at
placement (28%), so the change is not in the head. The trial engine was
still in its repair rounds at this record (routed with no marker; -17.8 ps
at SS and -29.4 ps of hold at FF after the first round).

Not run
-------

* The ECO's views in a top, and the ECO top.
