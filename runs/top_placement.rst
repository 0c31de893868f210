Top placement
=============

The top was placed with the engines as hardened blocks, using the engine's
LEF and its Liberty views from placement. The die follows from the engine
outline: 751.68 x 375.84 um, an aspect of 2.000, with channels of 11.52 um
between the engine columns and a spine of 20 um. The top's own cells fill
22% of the spine's rows after placement. The top's scan flops form chains
32 to 35 on ``clk`` (896 or 897 flops each) and chain 36 on ``axi_clk`` (90
flops).

The first run failed timing by 662 ps:

.. code-block:: text

   -661.9   scan_en    u_engine_0/scan_en
   -347.0   scan_en    u_report_out/skid_data[22]_reg/SE
   -299     scan_out[35]   (east chain end, 375 um from the scan pins)
   -288     rst_n      u_report_out/rpt_valid_reg

``scan_en`` was timed at full speed in func with half the period as its
input delay, while the engine's view needs 499 ps of setup at its
``scan_en`` pin, so it failed before any wire. ``scan_en`` is now held low
by case analysis in func and timed in shift at the tester's period, so no
mode leaves it untimed. ``rst_n`` reaches registers at both ends of the
spine, and the scan ports carry nothing in func, so these take a tenth of
the period as their func budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - First run (180294b)
     - Second run (6d19215)
   * - WNS at SS (ps)
     - -661.9
     - -70.9
   * - TNS (ps)
     - -720,173
     - -1,085
   * - hold before the tree (ps)
     - +24.6
     - not read
   * - SLVT share
     - 
     - 11.5%

The worst paths now run from ``re_sop`` into the dispatcher's credit and
word-count registers, which have 423 ps after the 366 ps input budget and
include the wire from the west pins. Registering the RE port's inputs ahead
of the dispatcher's decisions is the next step. Passing-bus outputs were
estimated with the average layer resistance, which overstates the M6 wires
over the engines.

Registered RE inputs
--------------------

In the second run every failing path started at ``re_sop`` and ended in a
dispatcher register whose next state the port word selected:

.. code-block:: text

   -70.9    re_sop     u_dispatch/credits[4]_reg/D
   -66.4    re_sop     u_dispatch/credits[5]_reg/D
   -62.3    re_sop     u_dispatch/word_count[0]_reg/D
   -56.0    re_sop     u_dispatch/engine[1]_reg/D
   wns -7.089e-11 tns -1.085e-09

Of the 423 ps left after the input budget, the wire from the west pin to
the dispatcher took about 250 ps, 209 ps of it in one buffer stage. The
decode of ``re_valid`` and ``re_sop`` and its buffer tree to about 30
registers took another 200 ps. Preparing each next state from registers,
as the RTL already did, could not hide a select that reached that many
registers.

The dispatcher now takes ``re_valid``, ``re_sop`` and ``re_data`` into an
input register before any decision, so an RE pin reaches only that
register and ``re_ready``. Its framing and credit state runs one cycle
behind the port, with the returned credits and the enable copy registered
beside the word. ``re_ready`` is computed from the state's next value, so
the port keeps full rate and sees the same ``re_ready`` as before. A
two-entry skid buffer was not used, because it would take up to two words
ahead of the credit and ``CONTROL.enable`` checks, which the interface
manual rules out at the port. The previous and the new dispatcher were
simulated side by side on random words, credit returns, enable changes and
resets for 2 million cycles at each of twelve seeds: ``re_ready`` agreed in
every cycle, and outside the reset cycles every other output followed
one cycle later. That comparison is not kept in the repository. The RE broadcast is one cycle
longer, which the credit lead in the specification now counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before (6d19215)
     - After (pending)
   * - WNS at SS (ps)
     - -70.9
     - +9.5
   * - TNS (ps)
     - -1,084.6
     - 0
   * - hold before the tree (ps)
     - +25.4
     - +22.0
   * - cells
     - 18,083
     - 18,607
   * - synthesized top cells
     - 11,663
     - 12,087
   * - SLVT share
     - 11.5%
     - 10.0%

The before column was rebuilt from the second run's files with the same
tools and gave the same slack and cells. The worst paths are now on the
passing bus, between its west and east pins and its end stations:

.. code-block:: text

   9.5      pass_in_data[490]                  u_pass_west/out_data[490]_reg/D
   10.5     pass_in_data[487]                  u_pass_west/out_data[487]_reg/D
   10.9     u_pass_east/out_data[493]_reg/QN   pass_out_data[493]
   12.0     pass_in_data[489]                  u_pass_west/out_data[489]_reg/D
   12.2     u_pass_east/out_data[492]_reg/QN   pass_out_data[492]
   wns 9.499e-12 tns 0.0

The RE port's paths have +17.8 ps from ``re_sop`` to the input register
and +18.5 ps to ``re_ready``, most of it the wire from the west pin with
about 300 ps of repeaters before the first gate. ``re_ready`` reaches its
pin with +41.7 ps, and its load enable of the 129 input-register flops
ends with +17.3 ps after about 500 ps of wire and buffer tree. The passing-bus
output ``pass_out_data[493]`` ends with a 640 ps slew at its pin, which the
placement report does not check.

Not run: clock tree, routing, and the top's timing against routed engine
views.
