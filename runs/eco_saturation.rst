Saturation ECO: patch, checks and a first trial
===============================================

Correlations written to the correlation buffer saturate at 10 bits per I
and Q in place of wrapping. The change is taken on the engine's database
as an ECO: the frozen RTL and scripts stay as they are, and the ECO is a
patch in ``eco/`` with its own sign-off configurations
(``signoff/pucch_engine_eco.toml``, ``signoff/pucch_top_eco.toml``).

The change
----------

Each of the 24 drain values already has an overflow flag (``scaled_overflow``),
which sets the report's overflow bit. The patch (``eco/saturation.patch``)
selects ``{sign, 9 x !sign}`` where the flag is set, between the shifter and
the drain registers. ``make eco-rtl`` applies it to a copy of the RTL in
``build/eco/rtl``, and ``make eco-synth`` synthesises that copy for the
equivalence check.

On the database, ``eco/saturation.tcl`` (the ``ECO_PATCH`` of the repair
round, ``make eco-engine``) inserts 313 cells: a select per bit (AO21 for a
flag of high polarity, OA21 for a low one), an inverter and two gates a
value for the flag's other polarity and the forced values, and one NOR2
for the value whose flag synthesis merged into a wider gate. The flags are
synthesis names, listed in ``eco/saturation_flags.txt``.
``eco/saturation_flags.py`` derives each from the cone of
``corr_overflow_reg`` and proves it against the RTL's flag over all 2^21
states of its inputs; the rule runs it on the netlist before the patch.
A table with one polarity flipped, one net swapped and one row removed
fails it with six differences.

``eco/assertion_guard.patch`` changed the engine's assertion guard only;
the change is now in the RTL itself (:doc:`rtl_freeze`), and the ECO
carries the saturation patch alone.
From the all-ones start of gate simulation, the engine's pipelined reset
is high for one cycle and set the old one-bit guard, so the assertions ran
on the random state before the real reset came, and the top's gate
simulation failed at 2 ns in every run. The guard now needs four cycles of
reset (the specified minimum is eight) and a 32-bit mark. No cell is
synthesised from either.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - engine ECO bench (12 runs with ``+saturate``), patched RTL
     - pass
   * - top ECO bench, patched RTL
     - pass
   * - engine ECO bench, frozen RTL
     - fails in the scale run (report of tag 488d differs, metric 4,897
       against 38,089)
   * - top gate simulation of the synthesized netlist, patched RTL
     - 12 of 12 runs pass from every start (the final netlist does not
       exist yet)
   * - engine ECO mutants, before the assertion patch was added
     - pass (29 of 30 and 18 of 20 control); a mutant on the new select is
       caught by the scale run
   * - engine ECO coverage, before the assertion patch was added
     - 97.8% of lines, 98.4% of branches
   * - patched synthesis
     - 77,372 cells against 76,366 frozen; the difference is ABC's mapping
       of unchanged lanes, which is why the ECO is an insertion on the
       database and not a new synthesis

``make ci-eco`` runs both ECO benches in CI.

First trial on the database
---------------------------

The trial ran the ECO round on the engine's first repair round
(``repaired`` of :doc:`repair_rounds`), since no final engine exists yet,
with ``ECO_REROUTE=all`` and four threads, in a scratch build folder:

.. code-block:: text

   saturation cells added: 313
   cells: 87786 before, 88745 after, 959 added, 0 removed, 21 resized,
     46 swapped to another threshold voltage
   slack repaired slow setup: worst 10.4 ps, total 0.0 ps, 0 endpoints
   slack repaired fast hold: worst 10.0 ps, total 0.0 ps, 0 endpoints

Cells added or changed are 980 (1.1% of 87,786, against 3%), with 46
threshold swaps on top (1.2%); 646 of the added cells are the repair's,
which worked on the start's own misses as well as on the new paths.

The trial's detailed route did not finish. The first attempt was stopped
by the kernel's out-of-memory killer at 13.7 GB while other runs shared
the machine. The second reached 16,753 and then 6,259 markers and was
stopped at landing, like the engine's second repair round, whose global
route it shares (:doc:`repair_rounds`). There is no ECO database, so its
extracted timing, equivalence and frozen check are not known.

Not run or not checked
----------------------

* The ECO's views for the top: ``flow/abstract.tcl`` writes routed views
  for ``final`` only, and a change there reruns every view and, through
  the placement views, the top's synthesis. The top ECO configuration and
  its frozen table are therefore untried.
* The frozen check: its start is ``final.odb``, which does not exist. The
  repair round moves resized cells in legalization, which ``placement``
  in the frozen table will refuse; the round must resize in place or list
  those cells.
* The ECO's equivalence, slack and the rest of its sign-off.
