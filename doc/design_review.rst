Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan against the requirements added cases 14 to 17.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. The bench runs are those of
``tb/pucch_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two UEs share a PRB at m0 = 0 (NACK) and m0 = 6 (ACK, 1 dB
       stronger); the first UE got the second's shift and bits, since
       format 1 was decided over all twelve shifts.
     - high
     - Both formats are decided at the descriptor's m0; the other shifts
       give only the reference metric.
     - bench run ``formats`` (two UEs on one PRB, one descriptor each)
   * - 2
     - Format 1, 14 symbols, 4 antennas, correlation magnitude 18 of 511:
       the right hypothesis and the one 90 degrees off both saturated at
       65,535 and tied.
     - high
     - Each window energy is shifted right with rounding by 11 (format 1)
       or 7 (format 0), so a full-scale PRB fits 16 bits; entries still
       saturate and ties go to the lowest index.
     - bench run ``scale`` (low, middle, full scale and the saturation
       boundary, bit for bit against the model)
   * - 3
     - One absolute DTX threshold cannot serve 4 terms (format 0, one
       symbol) and 56 terms (format 1, 14 symbols).
     - medium
     - ``DTX_THRESHOLD`` is a threshold per (symbol, antenna) term and
       is multiplied by 4N.
     - bench run ``dtx`` (one register value, both PRB sizes, noise only
       and signal)
   * - 4
     - Two-symbol format 0 with two bits needed eight staged correlations
       against the lane's four.
     - medium
     - Format 0 stages one slot per symbol and uses energy index 0 of each
       entry; the decision compares shifts m0 + 3h.
     - bench run ``formats`` (format 0, one and two symbols, one and two
       bits, every value)
   * - 5
     - At three lanes eight engines need 1,352 RE-port cycles per
       1,024-cycle interval, and a fixed 896-cycle credit lead broke the
       latency bound.
     - medium
     - The interval is the larger of the lane time and 1,352 cycles, and
       the credit lead of 600 cycles is derived from what must follow a
       credit (:doc:`spec`, credit lead and rate).
     - bench run ``workload`` (figures ``detections_per_slot``,
       ``prb_interval_cycles``, ``report_latency_cycles``)
   * - 6
     - An early ``re_sop`` at word 100 left an engine waiting for words
       that never came, and eight such frames stopped the detector.
     - high
     - The dispatcher pads the open PRB to 169 words with zero REs and
       marks it truncated; words with no PRB open are dropped and counted.
     - bench run ``framing`` (early, missing and back-to-back
       ``re_sop``, then every engine detects)
   * - 7
     - A report stage with a registered ready took engine B's report and
       dropped ready to engine A in the same cycle, so A's report was lost.
     - medium
     - The engine's report interface is credit-based (``rpt_valid``,
       ``rpt_data``, ``rpt_credit``).
     - bench run ``backpressure`` (random and long-low ``rpt_ready``,
       every report exactly once)
   * - 8
     - A core reset cleared the passing-bus valids and lost the
       neighbour's words.
     - medium
     - The three stations have no reset, valid included.
     - bench run ``core_reset`` (``rst_n`` pulsed while the bus streams,
       every word out exactly three cycles after it entered)
   * - 9
     - 48 Horner accumulators needed about 4,700 full adders, and the
       engine area was underestimated.
     - high
     - The correlator forms z, zW and zW^2 once per antenna, and each
       accumulator adds one selected term. The outline follows the first
       synthesis.
     - first synthesis record in ``runs/``; floorplan check of the engine
       outline
   * - 10
     - Adding 24 overflow detectors and selects for the saturation change
       exceeded 3% of the engine's cells.
     - high
     - The overflow flags exist already, so the change replaces only the
       240 output selects between the shifter and the drain registers.
     - ECO run record (not run yet)
   * - 11
     - Flat hold at the engine ports ignored the engine's clock insertion,
       so about 1,256 input bits needed hold buffers.
     - medium
     - The top's tree drives each engine ``clk`` pin early by the engine's
       insertion delay at each corner, and the engine budgets have a min
       side.
     - flat timing after the first top clock tree (not run yet)
   * - 12
     - The engine's IR run fed its M5 straps along their whole length and
       could not show the drop between the top's M8 via stacks.
     - medium
     - The M8 pitch and offsets over the engines are symmetric about the
       spine, and the engine's IR run takes the via-stack points as its
       sources.
     - engine and top ``ir`` checks (not run yet)
   * - 13
     - Hold repair at 932 SRAM inputs was not budgeted.
     - medium
     - The SRAMs are clocked from their own branch about 30 ps ahead of
       the register tree; the hold buffers left are counted.
     - engine clock-tree and hold report at FF (not run yet)
   * - 14
     - Doppler hypotheses spread evenly over a full turn made (k = 15,
       00) and (k = 7, 11) equal for format 1, so negative Doppler
       reported inverted bits, and a model with the same table agreed.
     - high
     - Hypothesis k stands for (k - 8)/128 turn per symbol, well under
       half a turn, so no two hypotheses with different bits tie; the
       generator checks decided against transmitted bits.
     - bench run ``doppler`` (both signs, every bit value, against the
       transmitted bits)
   * - 15
     - Output budgets were read from the clock at the boundary, so the
       spine's engine-balanced latency would use up re_ready's budget.
     - none
     - No change: port budgets count from the mean clock arrival at the
       port registers, and those registers stay within 30 ps of their
       mean. The top's insertion delay is stated for integration.
     - sign-off ``clocks`` check at the top (not run yet)
   * - 16
     - A zero symbol count, a format 1 count below 4, m0 above 11, a used
       cyclic-shift offset above 11 or an orthogonal cover index beyond
       the spreading length passed the descriptor check and gave no or a
       stale report.
     - high
     - Each of these is a descriptor error with a flagged report.
     - bench run ``framing`` (one PRB per rule)
   * - 17
     - A PRB truncated while its engine worked on an earlier PRB could not
       carry the truncation mark, so a complete PRB was flagged instead.
     - medium
     - The dispatcher asserts ``re_sop`` on the 169th (last padding) word,
       and the engine keeps the mark with that grid bank.
     - bench run ``framing`` (a truncated PRB behind a short PRB in the
       same engine)

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Change and the case worked through it
     - Severity
     - Outcome
     - Covered by
   * - 18
     - The correlator's 96 sign and swap accumulators were regrouped by
       ``m mod 3`` and ``n mod 4`` with a butterfly in the drain. Case: a
       term of shift m at subcarrier n must still enter the sum exactly
       once with its own rounding.
     - low
     - Kept. The basis value's rounding depends only on ``t mod 3``, so
       the sums are the same integers; the drain takes one more register
       stage and the saturation select stays between the shifter and the
       drain registers.
     - every bench run, bit for bit against the model

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Fix and coverage
   * - ``scan_en`` registered would be on a chain
     - buffered as a tree, on no chain; scan shift simulation (not run yet)
   * - counting on ``axi_clk`` misses one-cycle events
     - counters run on ``clk``; bench run ``registers``
   * - an AXI input-to-output path has less than zero time
     - every AXI output is driven from a register; top SDC and timing
   * - descriptors beyond 14 symbols or format 0 over two symbols
     - flagged report without detection; bench run ``framing``
   * - format 0 reference metric took the hypothesis shifts
     - the reference leaves out m0 + 3h; bench runs ``formats`` and
       ``dtx``
   * - cover phases on another grid than the lanes'
     - the model rounds them to the same 128-step grid; every bench run
   * - credits after reset
     - the dispatcher presets one credit per engine and engines send none
       on leaving reset; bench run ``core_reset``
   * - ``axi_clk`` registers feed ``clk`` registers
     - the ``axi_clk`` tree is matched to ``clk`` at those registers;
       top clock tree (not run yet)
   * - the spine as a channel
     - the spine is a placement region; the top's IR sources are the
       bumps at most 50 um apart
   * - top chains over 1,200 flops
     - the top has as many chains as keep each at 1,200 flops or fewer
