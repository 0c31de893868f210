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

None.
