Bench, coverage and mutants
===========================

The self-checking top bench runs twelve cases on the RTL and checks every
report bit for bit against the reference model. The workload run, with
``rpt_ready`` held high, gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Measured
     - Limit
   * - ``bench_detections_per_slot``
     - 3,201
     - 3,072 at least
   * - ``bench_prb_interval_cycles``
     - 1,537
     - 1,600 at most
   * - ``bench_report_latency_cycles``
     - 1,985
     - 2,560 at most

Coverage over all runs was 100% of lines and 99.7% of branches.

The first mutation run at the top level caught the required share but left
five survivors:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Outcome
   * - read-data bit 16 of lane 0's metric RAM in engine 7 stuck at 0
     - caught by the new run ``engines``
   * - bit 1 of the K x product in engine 4's correlator stuck at 1
     - caught by ``engines``, which runs at ``CORR_SHIFT`` = 0
   * - the descriptor-error report path of engine 5's decision unit
     - caught by ``engines``, which sends descriptor errors to every engine
   * - SE pin of a clock gate stuck at 0
     - no functional effect while ``scan_en`` is 0; scan is held at 0 by
       the ``[[inserted]]`` entry of the configuration
   * - upstream-full flag of the westmost report stage stuck at 0
     - equivalent: that stage's upstream input is tied off, so the flag is
       never set

The new run was shown to fail on each of the three functional survivors,
applied by hand to a copy of the RTL, and to pass on the clean RTL; the
eleven earlier runs passed on all three.

The mutation run at the engine level, which draws from the engine's modules
and puts each mutant into all eight engines, caught the required share and
left four survivors:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Outcome
   * - grid bank 0's write enable stuck on
     - caught by the extended ``backpressure`` run, in which every engine
       correlates a one-window PRB from bank 0 after its next PRB has
       arrived in bank 1 behind a full report path
   * - the decision's report-head load enabled while no report is queued
     - equivalent: the head is read only between a PRB's push and its
       report, when at least one report is queued, and every push loads it
   * - the reset of the decision's error-report token pipeline removed
     - equivalent for resets of the specified minimum length: the token's
       source is reset, so zeros fill the three stages within four of the
       eight reset cycles
   * - a bit of the metric saturation value inverted
     - unreachable: the largest metric of any input is 64,764 by an
       exhaustive bound over every correlation and phase, 64,552 in the
       worst case found, so the saturation never acts

Both full mutation runs took 17 to 19 minutes on four cores. Neither was
repeated after the new tests were added; the new runs were checked against
the mutated netlist of the engine-level run, selecting each survivor.

RE input register
-----------------

With the dispatcher's RE input register in place, every bench run passed
at both levels and the workload figures stayed at 3,201 detections per
slot, a 1,537-cycle PRB interval and a 1,985-cycle report latency. The
top's mutation run caught 27 of 30 mutants over all modules and 18 of 20 in
control logic. It drew four from the dispatcher and caught all four. None
of its five survivors is in the dispatcher:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Outcome
   * - divisor of the format 0 bit index changed from 3 to 2 in index 3
       of engine 3's decision, lane 1
     - equivalent: index 3 takes part only in format 1, where its bit
       index is 3 whatever the divisor
   * - SE pin of a clock gate stuck at 0
     - no functional effect while ``scan_en`` is 0, as in the first run
   * - a Booth ``two`` digit of engine 4's lane 1 also set where the
       ``one`` digit is set
     - equivalent: the product takes the ``one`` digit first
   * - engine 2's metric-RAM read enabled on the first block
     - equivalent: the first block adds nothing from the read data
   * - upstream-full flag of the westmost report stage stuck at 0
     - equivalent, as in the first run

Two mutants of the new ``re_ready`` logic were also applied by hand. One
held ``re_ready`` at 0 for a cycle after the last word of each PRB, and the
bench passed, since nothing stated that PRBs pass the port back to back.
The interface manual now states it, and the ``workload`` run checks that
the first eight PRBs after reset are taken 169 cycles apart. The run
failed on that mutant (descriptor 1 taken 170 edges after descriptor 0)
and passes on the RTL and on the dispatcher without the input register.
The other ignored a credit returned in the same cycle, so ``re_ready`` rose
a cycle late when every credit was out. It still passes the bench, because
the interface does not state how soon a returned credit reaches
``re_ready`` and the bench sees the credits only through the ports.
