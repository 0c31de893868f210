RTL freeze
==========

The RTL of both levels is frozen at commit fdbfc44, the change that
registers the RE port ahead of the dispatcher's decisions. From here on an
RTL change needs a reason from a report, the design review or a failing
test, and is recorded in this file with that reason.

State at the freeze
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``pucch_engine``
     - ``pucch_top``
   * - bench (``signoff run --only design,bench``)
     - 15 of 15 items pass
     - 16 of 16 items pass
   * - line coverage
     - 97.8%
     - 98.4%
   * - branch coverage
     - 98.4%
     - 98.8%
   * - mutants
     - pass (see :doc:`bench_and_mutants`)
     - pass, 27 of 30 caught (see :doc:`bench_and_mutants`)

Coverage was measured by ``signoff run --only coverage`` at both levels on
the frozen RTL. No line or branch is excluded, and the RTL holds no
coverage pragma. Coverage and mutants run in CI at both levels.

Changes after the freeze
------------------------

Term and antenna selects of the correlator (``rtl/pucch_correlator.sv``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Reason: the final engine's worst-path report at the slow corner
(``final_timing_slow.rpt`` of :doc:`final_engine`). Setup misses by
37.2 ps on 151 endpoints, and every one of the worst paths starts at
``u_correlator/odd_term_reg``. Synthesis had merged ``odd_term`` with
``stage_step[4][0]``, the low bit of ``drain_antenna``, since both load
``stage_step[3][0]``, so one register drove the term select of all 24
accumulator pairs and the antenna select of the three drain butterflies.
Its buffer tree spans the correlator: ``wire17541`` (BUFx16f, 41 loads,
71 fF) ends at a NOR2 that takes 151.6 ps on the slew of the long net.

Change: each antenna's accumulators take ``first_term`` and ``odd_term``
from a pair of registers of their own, and each drain butterfly takes the
antenna select from its own two-bit copy of ``stage_step[4][1:0]``. The
copies carry ``(* keep *)``, without which synthesis merges them again.
The function is unchanged: every copy loads the same bits of
``stage_step[3]`` on every cycle.

Result: bench, coverage and mutants pass as before. The engine built on
it misses setup by 21.8 ps on 44 endpoints after both repair rounds,
against 37.2 ps on 151 (:doc:`engine_select_copies`).

Assertion guards of the decision unit and the grid buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Reason: a failing test. The top's gate-level simulation (``signoff run``,
gatesim) fails in every run at 2 ns on the ``double_credit`` assertion of
an engine's decision unit: from the all-ones start the engine's pipelined
reset is high for one cycle and sets the one-bit guard, so the assertions
run on the random state before the real reset arrives
(:doc:`eco_saturation`).

Change: the guard of ``rtl/pucch_decision.sv`` and
``rtl/pucch_grid_buf.sv`` needs four cycles of reset (the specified
minimum is eight) and then a 32-bit mark, as the saturation ECO's
assertion patch had it; that patch is dropped from the ECO. Synthesis
ignores assertions, so no cell comes from either guard. With the patch,
all 12 gate-level runs of the synthesized top passed from every start
(:doc:`eco_saturation`); the top's gate-level run on this RTL has not been
made yet.

Term selects of each accumulator group (``rtl/pucch_correlator.sv``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Reason: the worst-path report of the engine built on the change above
(``final_timing_slow.rpt`` of :doc:`engine_select_copies`). Setup misses
by 21.8 ps on 44 endpoints, and the worst paths start at
``u_correlator/g_antenna[2].odd_term_reg``: one antenna's copy still
drives 240 selects, through a tree of four levels (232 ps from its clock
pin to the last buffer, BUFx16f with 44 loads and 60 fF) and an AO21 that
takes 114 ps on that net. ``minus_term`` and ``rotation`` fan out in the
same way over every antenna, and ``minus_term`` (named
``negate_difference`` in the netlist) starts paths within 10 ps of the
worst.

Change: each of the twelve accumulator groups takes ``first_term``,
``odd_term``, ``minus_term`` and, where it turns its terms, ``rotation``
from registers of its own, about 80 selects each; each antenna's clock
gates take ``odd_term`` from one more copy. All carry ``(* keep *)``.
Every copy loads the same bits of ``stage_step[3]`` on every cycle, so
the function is unchanged. This change has been synthesized and placed
(placement slack +17.1 ps against +12.4 ps before it, no correlator path
among the worst) but not routed; its routed timing is not known.


Registered Booth digits of cosine + sine (``rtl/pucch_metric_lane.sv``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Reason: the rtl check of the engine's full sign-off run on the per-group
selects (:doc:`engine_group_copies`): 44 of 7,744 registers' next states
differ from the RTL, ``data_i`` and ``data_q`` bits 1 to 11 of both lanes.
Its notes list the RTL's ``booth_sum[57]`` (element 3, digit 12) as a
register with no partner, then ``turn_i[3]`` bits 8 to 17 and
``rotated_i``/``rotated_q[3]`` bits 1 to 10, which depend on it, and
``data_i``/``data_q`` read those. The cosine and sine are seven bits each,
so their sum is at most 254 and bits 9 and 8 of the ten-bit value are 0:
digit 12 equals digit 11, and digits 13 and 14 are 0. Synthesis merges
the two registers and removes the constant ones, and the check did not
pair the merged one.

Change: ``booth_sum_low`` registers digits 11 to 0, and ``booth_sum`` is
formed from it with digit 12 equal to digit 11 and digits 13 and 14 at 0,
so the function is unchanged. ``signoff run --only rtl`` on this RTL's
synthesized netlist (its floorplan database, no scan): ports, outputs,
clocks, resets and macros pass, 7,557 of 7,778 registers are proved and
the rest show no difference in 64 random runs of 20,000 cycles.
``--only bench`` passes (15 of 15).
The engine built from it (:doc:`engine_booth_digits`) passes the full
sign-off run, rtl included (7 of 7 items).
