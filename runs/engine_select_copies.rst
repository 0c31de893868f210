The engine on copied term and antenna selects
=============================================

The final engine of :doc:`final_engine` misses setup by 37.2 ps at the
slow corner on 151 endpoints, all on paths from
``u_correlator/odd_term_reg``, a register that synthesis had merged with
the low bit of ``drain_antenna`` and that drove every accumulator's term
select and every drain butterfly's antenna select. Commit 584dcf7 gives
each antenna's accumulators their own ``first_term`` and ``odd_term``
registers and each drain butterfly its own copy of the antenna select
(:doc:`rtl_freeze`). This run builds the engine from that commit, from
synthesis through both repair rounds, with THREADS=6, in a build folder
of its own. The flow scripts are those of commit 3ee0e59, whose engine
path is the same as the later commit that changes ``flow/eco.tcl`` for
the top alone. Figures are from the stage logs' ``slack`` lines at both
corners on each stage's extraction. No ``signoff run`` beyond the
functional checks was completed on this engine (below).

Functional checks on the change
-------------------------------

``signoff run --only design,bench`` (15 of 15 bench items, the same
detections per slot, PRB interval and report latency as before), and
``--only coverage,mutants`` (coverage 3 of 3, mutants 2 of 2, with the
same three survivors as before) pass.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Engine of :doc:`final_engine`
     - Copied selects
     - Note
   * - synthesis, cells
     - 76,421
     - 75,237
     -
   * - placement slack (estimate)
     - +3.1 ps (:doc:`engine_placement`)
     - +12.4 ps
     - ``odd_term`` no longer among the worst
   * - routed, setup SS
     - -118.2 ps (1,305 endpoints)
     - -297.7 ps (1,429 endpoints)
     - before the repair rounds, clock tree unbalanced
   * - first round, setup SS, extracted
     - -64.8 ps (331 endpoints, -6.77 ns)
     - -32.1 ps (139 endpoints, -1.26 ns)
     -
   * - first round, hold FF
     - -23.6 ps (184 endpoints)
     - -23.7 ps (78 endpoints)
     -
   * - second round, setup SS on the estimate
     - +10.8 ps
     - +10.2 ps
     -
   * - final, setup SS, extracted
     - -37.2 ps (151 endpoints, -2.16 ns)
     - -21.8 ps (44 endpoints, -0.45 ns)
     -
   * - final, hold SS / FF
     - +11.1 / +4.9 ps
     - +20.0 / +9.1 ps
     - met at both corners
   * - final cells, SLVT share
     - 88,430, 27.33%
     - 84,639, 25.4% (``scripts/vt_mix.py``)
     -
   * - router markers, both rounds
     - 0, 0
     - 0, 0
     - seven passes in each round

The routed figure before repair is worse, because the worst paths there
run from ``basis`` registers into accumulators whose gated clocks arrive
153 ps ahead of the launch; the first round's clock balance (855 delay
buffers) takes that up, as it does on every build.

The worst final paths now start at ``u_correlator/g_antenna[2].odd_term_reg``
(-21.8 ps): one antenna's copy still drives 240 selects through a tree of
four levels (232 ps from the clock pin to its last buffer, a BUFx16f with
44 loads on 60 fF) and an AO21 that takes 114 ps on that net. The capture
clock at the gated accumulators arrives 71.6 ps ahead of the launch. The
next RTL change (:doc:`rtl_freeze`) gives each of the twelve groups its
own selects; it has been synthesized and placed (+17.1 ps) but not
routed.

Not run
-------

* The full ``signoff run`` of this engine. Started with three jobs beside
  the top's runs, it was stopped when free memory fell to 3 GB; started
  again with two, it was stopped to free cores and memory for the top's
  sign-off runs. Before that, size, design, structure, grid, crossings,
  lvs, placement and equiv had passed; slack, electrical, drc and the
  rest were not reached.
* The saturation ECO, the views for the top and the top built on them:
  the top of :doc:`top_final` stands on the engine of :doc:`final_engine`.
