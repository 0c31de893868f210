Passing-bus stations fenced in the spine
========================================

The final top of :doc:`top_final` missed setup by 207.7 ps at SS on
``pass_in_data`` into the west station. Global placement had put the west
station at x = 320 to 480 um, the middle one at 400 to 480 um and the east
one at 440 to 520 um (flop positions in ``final.odb``, 40 um bins), so each
bit ran 320 um and more from its pin at x = 0 to its first register, and
the east station's outputs 230 um to their pins. The bus is a chain from
the west pins through three stations to the east pins, and its length is
the same wherever the stations stand along it, so placement has no reason
to keep them apart. :doc:`repair_rounds` had tried placement regions and a
spread after placement; the regions there lost the flops and the spread
overflowed the global route.

Fences
------

A hook of the top's global placement (``flow/pucch_top/place.tcl``, commit
875111b) makes an exclusive region for each station over the full height
of the spine and puts the station's cells in its group. Two faults of the
earlier attempt were found:

* The regions were made at the floorplan, and the scan swap replaces every
  flop by a new instance, so only the 514 gates and inverters of each
  station stayed in its group. The hook now runs after the scan swap and
  checks that each group holds its 513 scan flops.
* ``check_placement`` stops on a fenced design with a vector range check
  (``vector::_M_range_check: __n (which is 666) >= this->size() (which is
  71)``), since rows exist only in the spine. The fences are taken off at
  the end of global placement; legalization keeps the cells where they
  stand.

With the stations beside their pins, the west station's 513 inputs need
hold delay. An input's hold counts its budget from the registers' mean
arrival with no common-path credit, so a register beside its pin needs
about the derates' spread of the tree. At the clock stage, before repair::

    Startpoint: pass_in_data[251] (input port clocked by clk)
    Endpoint: u_pass_west/out_data[251]_reg
      877.0   ^ u_dispatch/port_data[52]_reg/CLK   (reference, early)
      908.0   data arrival time
     1014.8 ^ u_pass_west/out_data[251]_reg/CLK   (late)
     -126.9   slack (VIOLATED)

The clock stage's hold repair was capped at 10% of the cells and left
-15.8 ps after 1,988 buffers; it may now add 25%, and its legalization may
move cells 150 um, since the buffers pile up at the west end.

Trials
------

Each trial is the top's placement, clock stage and global route stage on
the views of the final engine of :doc:`final_engine`, in a build folder of
its own, with THREADS=4. Congested cells are the global router's report
after 5, 10, 15 and 20 congestion passes (the final top of
:doc:`top_final` on the same views: 1,199 after 5 and 13 after 20).

.. list-table::
   :header-rows: 1
   :widths: 32 12 20 36

   * - Fences (west, middle, east)
     - Hold buffers
     - Congested cells (5 / 10 / 15 / 20)
     - Note
   * - 32 um, from the engines' west edge (12.7 um), centre, to the east edge
     - 3,381
     - - / 2,407 / 2,472 / not reached
     - stopped in the 19th pass after 60 minutes; 2,206 of the 2,472 cells
       at x = 0 to 50 um, where the 513 drops, their hold buffers and the
       RE port meet
   * - 64 um, west one 48 um in from the engines' edge (60.7 to 124.7 um)
     - 1,768
     - 947 / 283 / 120 / 58
     - 121 overflow at the end (M2 21, M4 36, M5 1, M6 63), each edge 1
       over; the rest in the spine at x = 300 to 400 um
   * - 96 um, same places
     - 1,517
     - 1,073 / 312 / 141 / 72
     - 124 overflow at the end
   * - 64 um, middle one 64 um east of the centre
     - 2,066
     - 907 / 222 / 148 / 91
     - the congestion stays at 300 to 400 um

The 64 um fences of the second row are in the flow. On placement
estimates after the clock stage, setup reads -10.0 ps and hold +6.5 ps on
those views (the final top, -92.0 and +8.0 ps). The global route still
ends with about 120 edges one track over in the middle of the spine,
where the AXI registers, counters and report chain meet the middle
station, which the detailed router has to clear.

The top of the main build
-------------------------

The same flow runs on the views of the engine of
:doc:`engine_group_copies` in the main build folder (THREADS=6): 1,826
hold buffers at the clock stage, setup -12.6 ps and hold +6.6 ps after it
on placement estimates, and a global route of 1,717 s whose full pass
ends with 35 overflowing edges (995, 277, 87 and 27 congested cells after
5, 10, 15 and 20 passes), left to the detailed router. Detailed routing
had 4,757 markers after its second pass when these figures were taken;
the rest of the run had not finished.

The detailed route ran again from the saved global route (the session
before had ended in it). Markers after each pass
(``build/pucch_top/logs/11_route.log``, kept as a copy)::

    pass     0      1     2     3     4    5    8   10   12   14   16   20   22   26   30-52
    markers  14,258 5,168 4,483 1,508 1,174 951 634 358  237  193  101  32   12   8    5

The last five, from pass 30 on, are M3 and M6 spacings between the
supply stripes at x = 5.7 um and hold-buffer nets, and one M4 short
between two of them, all within 6 um of the west pins at y = 183 to
195 um. Stubborn-tile passes took 15 minutes each, and the 53rd ran for
over an hour on a single thread, so the run was stopped there, with no
routed database. In the band x < 15 um, y = 175 to 205 um, the global
route database holds 2,662 cells: 1,304 hold buffers, 641 input buffers
and 604 dispatcher cells, beside 159 pins. The passing bus's inputs need
about 130 ps of hold delay each (the derates on the clock path to the
station, with no common path to take back from a port), and hold repair
puts it next to the pins.

Delay cells for the inputs' hold (tried, taken out)
---------------------------------------------------

Commit eb4357c let the clock stage's hold repair use the kit's delay
cells HB1xp67 to HB4xp67 (RVT), which the platform's ``*xp*`` pattern bars
with the weak cells. The repair takes the buffer of most delay per area,
and HB4xp67 gives about 75 ps at SS for 0.102 um2 against 26 ps for a
BUFx2's 0.073 um2, so the passing bus's inputs would take two cells where
they took five. Clock stage from the same placement and views
(THREADS=6, worktree build, ``logs/9_cts.log``):

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Cells named hold*
     - Setup after the stage (ps)
     - Hold after the stage (ps)
   * - buffers (flow before)
     - 1,826
     - -12.6
     - +6.6
   * - HB1xp67 to HB4xp67 allowed
     - 764 (1,020 HB4xp67 in all)
     - -75.7
     - -4.7

The repair takes HB4xp67 alone, in steps far coarser than a buffer's, and
its weak output gives slow edges: at SS, with the late derate, the two in
front of ``re_data[7]``'s input buffer took 127.5 and 142.5 ps (62 ps
slew at 2.4 fF), about twice the roughly 130 ps that such an input needs
for hold, and that path missed setup by 84.1 ps (one-corner timing of the
stage's database). Commit 7da5c3e takes the change out.

Detailed route ended after pass 52
----------------------------------

Commit addc8ac ends the top's detailed route after its 52nd pass
(``flow/top_detail_route.tcl``, ``-droute_end_iter 52``). The run started
again from the same global route (the main build's ``10_grt.odb`` on the
views of the engine of :doc:`engine_group_copies`, copied into a worktree
at commit 8b72a09 with that change and a build folder of its own,
THREADS=6). It repeated the earlier run pass for pass (the same marker
reports after passes 5 to 45) and stopped after pass 52, in 8,925 s, with
the same 5 markers::

    Metal Spacing  M3  VSS and net16188   at 5.745 183.583 um
    Metal Spacing  M3  VSS and net16098   at 5.745 194.383 um
    Metal Spacing  M6  VDD and net17056   at 5.865 192.992 um
    Metal Spacing  M3  VSS and net15139   at 5.745 194.956 um
    Short          M4  net15911 and net16303 at 6.037 194.448 um

Passes 22, 28, 32, 35, 39, 43 and 46 were on stubborn tiles; 43 and 46
took 14.5 and 15.4 minutes. On the
routed database's extraction (``logs/routed.log``)::

    slack slow max: worst -163.4 ps, total -5459.7 ps, 185 failing endpoints
    slack slow min: worst -4.3 ps, total -18.6 ps, 15 failing endpoints
    slack fast max: worst 92.0 ps, total 0.0 ps, 0 failing endpoints
    slack fast min: worst -11.5 ps, total -1026.7 ps, 205 failing endpoints

The first repair round started next. It routes every net globally
afresh and its detailed route runs on all signal nets (2,898, 2,045 and
659 markers after its first three passes).

The top on the engine of :doc:`engine_booth_digits`
---------------------------------------------------

``make top-route`` (THREADS=8) in the main build folder rebuilt the top
from synthesis, since the engine's placement views changed. Against the
earlier engine's views (the worktree run above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier engine's views
     - This engine's views
   * - hold buffers after the clock stage
     - 1,826
     - 1,676
   * - setup / hold after the clock stage (placement, ps)
     - -12.6 / +6.6
     - -0.7 / -5.4
   * - global route: overflowing edges after its full pass
     - 35
     - 122
   * - global route: setup / hold on its parasitics before the clock nets' own route (ps)
     - -388.2 / -296.2
     - -306.5 / -251.6

Its detailed route started at this record and had not finished.

The first repair round on the earlier engine's views (worktree run) put
388 buffers in for slew and capacitance (417 nets), 10 for setup and 179
for hold. On its placement estimates, setup was +3.4 ps at SS and hold
+10.0 ps at FF. Its detailed route of every signal net had 3 markers from
pass 32 on (22,857 after pass 0, 50 after pass 16, 7 after pass 22), and
was in its stubborn-tile pass 43 at this record, so the round's extracted
figures are not known.
