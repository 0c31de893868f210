Specification
=============

The detector takes PUCCH PRBs from the uplink front end, detects PUCCH
format 0 and format 1 HARQ-ACK noncoherently, and returns one 64-bit report
per PRB. Eight identical engine partitions (``pucch_engine``, instances
``u_engine_0`` to ``u_engine_7``) stand under one top level
(``pucch_top``). The sequences follow 3GPP TS 38.211, *Physical channels and
modulation*, sections 5.2.2 (low-PAPR sequences), 6.3.2.3 (PUCCH format 0)
and 6.3.2.4 (PUCCH format 1), and the format 0 bit mapping follows 3GPP TS
38.213, *Physical layer procedures for control*, section 9.2.3. Ports,
registers, formats and resets are given in :doc:`interface`.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Name
     - Value
   * - top level
     - ``pucch_top``
     - eight engines, dispatcher, RE and report stages, registers, passing
       bus
   * - partition
     - ``pucch_engine``
     - hardened once, placed eight times
   * - core clock
     - ``clk`` (port ``clk``)
     - 813.8 ps, 1228.8 MHz, both levels
   * - register clock
     - ``axi_clk`` (port ``s_axi_aclk``)
     - 1627.6 ps, ``clk`` divided by two at the boundary, top only
   * - modes
     - ``func``, ``shift``
     - shift: every clock at 5 ns, ``scan_en`` = 1
   * - core reset
     - ``rst_n``
     - synchronous to ``clk``, active low
   * - register reset
     - ``s_axi_aresetn``
     - synchronous to ``axi_clk``, active low, top only

Nothing is asynchronous and there is no synchronizer. Paths from
``axi_clk`` to ``clk`` have one ``clk`` period, since the capture edge
follows the launch edge by one ``clk`` period. Paths from ``clk`` to
``axi_clk`` have one ``clk`` period in the worst case.

Detection
---------

This section is the arithmetic that the engine and the reference model
share bit for bit. All numbers are two's complement. ``>>`` is an
arithmetic right shift, which rounds towards minus infinity.

Notation
~~~~~~~~

For one PRB: ``N`` is the symbol count, ``s`` the start symbol, ``l`` an
absolute symbol (0 to 13), ``i = l - s`` the PUCCH symbol index, ``n`` a
subcarrier (0 to 11), ``a`` an antenna (0 to 3) and ``m`` a cyclic shift
(0 to 11). ``y(l, n, a) = yI + j yQ`` is the received RE with 16-bit parts.

Base-sequence removal
~~~~~~~~~~~~~~~~~~~~~

The base sequence is :math:`\bar r(n) = e^{j\varphi(n)\pi/4}`. Multiplying
by its conjugate turns the RE by :math:`-\varphi(n)\pi/4`. A common turn of
:math:`\pi/4` changes no energy, so the engine turns by
:math:`-(\varphi(n) - 1)\pi/4` instead, which is a multiple of 90 degrees.
With phase code ``c`` (:doc:`interface`) and ``y = (p, q)``, the result
``z = (zI, zQ)`` is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Code ``c``
     - :math:`\varphi`
     - zI
     - zQ
   * - 0
     - -3
     - -p
     - -q
   * - 1
     - -1
     - -q
     - p
   * - 2
     - 1
     - p
     - q
   * - 3
     - 3
     - q
     - -p

``z`` has 17-bit parts, since -(-32768) needs 17 bits.

Correlation
~~~~~~~~~~~

With :math:`W = e^{-j2\pi/12}`, the correlation of symbol ``l``, antenna
``a`` and shift ``m`` is :math:`C(l, a, m) = \sum_n z(n) W^{mn}`. The engine
forms three basis values per RE and antenna, with ``K = 111`` for
:math:`128 \cos 30^\circ`:

* ``B0 = (zI, zQ)``
* ``B1 = ((K zI + 64 zQ + 64) >> 7, (K zQ - 64 zI + 64) >> 7)``, for
  :math:`zW`
* ``B2 = ((64 zI + K zQ + 64) >> 7, (64 zQ - K zI + 64) >> 7)``, for
  :math:`zW^2`

For shift ``m`` and subcarrier ``n`` let ``t = (m n) mod 12``,
``r = t mod 3`` and ``u = t div 3``. The term is ``Br`` turned by ``u``
quarter turns clockwise, where one quarter turn maps ``(x, y)`` to
``(y, -x)``. The accumulator ``A(l, a, m)`` is the sum of the twelve terms,
21 bits wide, and never overflows.

The engine groups the sums. For each antenna and each value of ``m mod 3``
it accumulates the sum and the difference of the terms with ``n mod 4`` in
{0, 2} and in {1, 3}, and one butterfly in the drain gives the twelve
shifts. The rounded basis value of a term depends only on ``t mod 3`` and
the rest are exact quarter turns, so every term is added once and ``A`` is
the same integer as the plain sum.

Scaling
~~~~~~~

With ``h = CORR_SHIFT`` sampled with the descriptor, ``v = A >> h`` for each
part. The stored correlation part is the low 10 bits of ``v``, read as a
signed number (the value wraps). The overflow flag of the PRB is set when
any part of any used symbol, antenna and shift has ``v`` outside -512 to
511. Only the symbols ``s`` to ``s + N - 1`` are correlated.

The late change of the link team saturates ``v`` to -512 or 511 instead of
wrapping; the overflow flag is unchanged. The reference model carries both
behaviours behind a switch, wrap by default.

Windows
~~~~~~~

The PUCCH symbols form windows of up to four, from ``i = 0``: window ``w``
holds ``i = 4w`` to ``4w + J - 1`` with ``J = min(4, N - 4w)``, and the
symbol at ``i = 4w + j`` is window symbol ``j``. A PRB has
``ceil(N / 4)`` windows and ``4 ceil(N / 4)`` (window, antenna) blocks.

In format 1, symbols with even ``i`` carry DMRS and symbols with odd ``i``
carry data. In format 0 every symbol is treated as DMRS.

Phases
~~~~~~

Phases are in steps of 1/128 turn. The phase of window symbol ``j`` of
symbol ``l`` under Doppler hypothesis ``k`` (0 to 15) is
``p = ((k - 8) j + b(l)) mod 128``. Hypothesis ``k`` thus stands for a
residual Doppler of ``(k - 8)/128`` turn per symbol, from -22.5 to +19.7
degrees per symbol. Its range is well under half a turn, so no two
hypotheses give equal metrics for different bits.

The base phase ``b(l)`` is 0 in format 0. In format 1 it is the orthogonal
cover phase, plus 16 (45 degrees) on data symbols:

* DMRS symbol ``i = 2u``: ``b = round(128 phi_occ(u) / NR)`` with
  ``NR = ceil(N / 2)``;
* data symbol ``i = 2u + 1``: ``b = round(128 phi_occ(u) / ND) + 16`` with
  ``ND = floor(N / 2)``;

where ``phi_occ(u)`` is the orthogonal cover phase of TS 38.211 Table
6.3.2.4.1-2 for length ``NR`` or ``ND`` and index ``occ``, and ``round``
rounds half up (no value of the table falls on a half). The cover phases
are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Length
     - ``phi_occ(u)`` for ``u = 0, 1, ...`` by index
   * - 1
     - i = 0: 0
   * - 2
     - i = 0: 0 0; i = 1: 0 1
   * - 3
     - i: ``(i u) mod 3``
   * - 4
     - i = 0: 0 0 0 0; i = 1: 0 2 0 2; i = 2: 0 0 2 2; i = 3: 0 2 2 0
   * - 5, 6, 7
     - i: ``(i u) mod length``

Phasor table
~~~~~~~~~~~~

``T(r) = round(127 cos(2 pi r / 128))`` for ``r`` = 0 to 32:

.. code-block:: text

   127 127 126 126 125 123 122 120 117 115 112 109 106 102  98  94
    90  85  81  76  71  65  60  54  49  43  37  31  25  19  12   6   0

With quadrant ``d = p div 32`` and ``r = p mod 32``, the phasor
``(Cp, Sp)`` is ``(T(r), T(32 - r))``, ``(-T(32 - r), T(r))``,
``(-T(r), -T(32 - r))`` or ``(T(32 - r), -T(r))`` for ``d`` = 0 to 3.

Rotation and window sums
~~~~~~~~~~~~~~~~~~~~~~~~

Each correlation ``c = (cI, cQ)`` of the window is turned back by its
phase:

* ``rI = (cI Cp + cQ Sp + 64) >> 7``
* ``rQ = (cQ Cp - cI Sp + 64) >> 7``

``D`` is the sum of ``r`` over the DMRS symbols of the window and ``X`` the
sum over its data symbols (``X`` = 0 in format 0). The four ACK/NACK
hypotheses ``q`` turn ``X`` by ``q`` quarter turns clockwise:

* ``S0 = (DI + XI, DQ + XQ)``
* ``S1 = (DI + XQ, DQ - XI)``
* ``S2 = (DI - XI, DQ - XQ)``
* ``S3 = (DI - XQ, DQ + XI)``

Hypothesis ``q`` stands for the data point :math:`d = e^{j(45 + 90q)^\circ}`
of TS 38.211 section 5.1, so ``q`` = 0, 1, 2, 3 are the QPSK bits
(b(0), b(1)) = 00, 10, 11, 01, and ``q`` = 0 and 2 are the BPSK bits 0 and 1.

Energies and metrics
~~~~~~~~~~~~~~~~~~~~

The energy of hypothesis ``q`` is ``Eq = SqI^2 + SqQ^2``, and its share is
``eq = (Eq + 2^(g-1)) >> g`` with ``g = 11`` in format 1 and ``g = 7`` in
format 0. The metric entry ``M(m, k, q)`` starts at 0 for each PRB, and each
block adds ``eq`` with saturation at 65,535.

With these shifts no PRB's metric can pass 64,764, a bound taken over every
correlation value and phase, and the largest found is 64,552 (format 0, two
symbols, every correlation at full scale). The saturation at 65,535 is
therefore a guard that no input reaches.

Decision
~~~~~~~~

Each hypothesis ``h`` of the PRB's bits names one cyclic shift and one
energy index of the entry:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 18 30

   * - Format
     - Bits
     - ``h``
     - Shift, index
     - (b(0), b(1)) for h = 0, 1, 2, 3
   * - 1
     - one
     - 0, 2
     - ``m0``, ``q = h``
     - 0, -, 1, -
   * - 1
     - two
     - 0, 1, 2, 3
     - ``m0``, ``q = h``
     - 00, 10, 11, 01
   * - 0
     - one
     - 0, 2
     - ``(m0 + 3h) mod 12``, ``q = 0``
     - 0, -, 1, -
   * - 0
     - two
     - 0, 1, 2, 3
     - ``(m0 + 3h) mod 12``, ``q = 0``
     - 00, 01, 11, 10

The best hypothesis is the largest ``M`` over ``h`` and ``k``. Ties go to
the lowest ``h``, then to the lowest ``k``. The report takes its bits, its
``k`` and its ``M``.

The reference metric is the largest ``M`` over the shifts that no ``h`` of
the PRB uses, over every ``k``, at the energy indices that the format uses
(format 1: the ``q`` of the table; format 0: ``q`` = 0).

The DTX threshold in metric units is
``(DTX_THRESHOLD * 4N + 2^(g-1)) >> g``. The report is DTX when the best
metric is below it. ``DTX_THRESHOLD`` is set above the noise energy of one
rotated correlation (four times it in the test cases), so the threshold
follows the number of terms.

Engine
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``pucch_grid_buf``
     - two banks of 256 x 128 (``sram_256x128``); the descriptor of each bank
       in registers; RE word ``w`` at address ``w - 1``
   * - ``pucch_correlator``
     - base-sequence removal, basis values, 48 complex accumulators,
       scaling and overflow flags
   * - corr buffer
     - two banks of 64 x 256 (``sram_64x256``); symbol ``l`` and antenna
       ``a`` at address ``4l + a``, shift ``m`` in bits 20m+19:20m (I in
       the upper 10 bits)
   * - ``pucch_lane_sched``
     - block, shift and Doppler sequence; corr-buffer reads; credit and
       PRB order
   * - ``pucch_metric_lane`` x ``LANES``
     - slot select, rotation, window sums, energies, entry update in one
       ``sram_128x64_1r1w``
   * - ``pucch_decision``
     - best and reference metrics, DTX, report
   * - ``clock_gate``
     - wrapper of the kit's integrated clock gate, test enable on
       ``scan_en``

Lane ``k`` owns the shifts with ``m mod LANES = k``. ``LANES`` is a
parameter of ``pucch_pkg``, 2 by default and 1 to 3 in range, and the top
never overrides it. The entry of shift ``m`` and Doppler ``k`` is at
address ``16 (m div LANES) + k`` of its lane's RAM, with ``q`` in bits
16q+15:16q.

Schedule
~~~~~~~~

The grid buffer takes the PRB's 169 words. The correlator then reads its
bank symbol by symbol, one word a cycle, accumulates for 12 cycles and
drains the four antennas in four more, so a PRB takes ``16 N`` correlation
cycles (224 for 14 symbols).

The lanes run in step. For each block and each of the ``12 / LANES`` shift
slots they read the window's ``J`` corr words, each lane selects slot
``(m + cs_offset(l)) mod 12`` into a staging register, and then spend 16
cycles on the 16 Doppler hypotheses, updating one entry a cycle. The next
staging register is loaded during those 16 cycles. A PRB thus takes
``16 x 12/LANES x 4 ceil(N/4)`` lane cycles, 1,536 for 14 symbols at two
lanes. An entry is updated again 96 cycles later, after the RAM's read has
long completed, so the read-modify-write needs no bypass. The first block
writes without reading, and the last block passes each final entry to the
decision unit. At ``LANES`` = 1 the RAM holds six shifts, and the lane
runs the blocks twice.

An engine holds up to two PRBs in its grid banks and two in its corr banks.
A PRB with a descriptor error is carried in order through the engine with
no correlation and no lane work.

Credit lead
~~~~~~~~~~~

An engine returns its RE credit, a one-cycle pulse on ``re_credit``, when
all of these hold: the dispatcher holds no credit of it, a grid bank is
free, and the lane work of the PRBs it has taken ends within the lead
``L = 600`` cycles. The lead covers what must follow a credit before the
lanes need the new PRB:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - credit return through the RE stages
     - at most 6
   * - descriptor and 168 REs
     - 169
   * - RE broadcast to the engine
     - at most 7
   * - correlation of 14 symbols
     - 224
   * - first staging load
     - about 8
   * - margin for other engines on the RE port
     - about 186

A PRB therefore waits at most ``600 - 182 = 418`` cycles for the lanes
after its last RE is written, and its report leaves within
``418 + 1,536 + 40 = 1,994`` cycles. A PRB without lane work (a descriptor
error) between two PRBs of one engine holds the second corr bank until the
first PRB's lanes end, so the correlation of the PRB after it (224 cycles)
starts only then. That PRB waits at most ``418 + 224 + 8 = 650`` cycles for
the lanes, and its report leaves within ``650 + 1,536 + 40 = 2,226`` cycles
after its last RE is written, against the bound of 1.6 PRB intervals
(2,560 cycles at two lanes).

Rate
~~~~

The PRB interval of an engine is the larger of its lane time per PRB plus
fill, about 1,560 cycles at two lanes, and the RE port's share,
``8 x 169 = 1,352`` cycles. At 614,400 cycles a slot the eight engines give
``8 x 614,400 / 1,560 = 3,150`` detections per slot against 3,072 needed.
At ``LANES`` = 3 the port caps the rate at
``8 x 614,400 / 1,352 = 3,635``, and at ``LANES`` = 1 the lanes give 1,600.

Report path
~~~~~~~~~~~

An engine sends a report as a one-cycle pulse on ``rpt_valid`` with
``rpt_data`` when it holds its report credit. It holds one credit after
reset, and its report stage returns it as a pulse on ``rpt_credit`` when the
report leaves the stage's slot. The engine leaves ``rpt_data[18:16]`` at 0,
and the report stage writes the engine number. A full report path stalls
the engine at the start of its next lane PRB, and the held RE credit stops
the dispatcher, so no report is ever dropped.

Engine ports
~~~~~~~~~~~~

Every engine port but ``clk`` and ``scan_en`` is registered inside the
engine next to its pin, and no transfer depends on a handshake in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset pipeline
   * - ``re_valid``
     - in
     - 1
     - a PRB word for this engine
   * - ``re_sop``
     - in
     - 1
     - descriptor; on the 169th word, the PRB was padded
   * - ``re_data``
     - in
     - 128
     - the word; the dispatcher sets bit 127 of a descriptor in error
   * - ``re_credit``
     - out
     - 1
     - one-cycle credit return
   * - ``rpt_valid``
     - out
     - 1
     - one-cycle report strobe
   * - ``rpt_data``
     - out
     - 64
     - report, engine number 0
   * - ``rpt_credit``
     - in
     - 1
     - one-cycle report credit return
   * - ``cfg_dtx_threshold``
     - in
     - 16
     - ``DTX_THRESHOLD``, sampled with each descriptor
   * - ``cfg_corr_shift``
     - in
     - 4
     - ``CORR_SHIFT``, sampled with each descriptor
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the engine's four chains

Within a PRB the dispatcher sends one word a cycle while the source offers
one, so an engine sees the source's pauses; the padding of a truncated PRB
has none. The dispatcher marks
a descriptor in error by setting bit 127 of the word it forwards, and a
truncated PRB by ``re_sop`` on its 169th word.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Unit
     - Place
     - Function
   * - ``pucch_dispatch``
     - spine, west end
     - RE input register, framing, descriptor check, credits, engine
       select, padding
   * - ``pucch_re_stage`` x 4
     - spine, one per column
     - registered RE broadcast to the column's two engines, credit return
   * - ``pucch_report_stage`` x 4
     - spine, one per column
     - one report slot per engine, engine number, round-robin merge
   * - ``pucch_report_out``
     - spine, east end
     - output register and skid buffer
   * - ``pucch_regs``
     - spine, middle
     - AXI4-Lite registers, configuration copy to ``clk``
   * - ``pucch_counters``
     - spine, middle
     - event counters on ``clk``
   * - ``pucch_pass_station`` x 3
     - spine: west, middle, east
     - one passing-bus register stage each, no reset

Column ``c`` holds ``u_engine_c`` in the north row and ``u_engine_(c+4)`` in
the south row. The RE broadcast and the report chain run west to east along
the spine.

The dispatcher registers ``re_valid``, ``re_sop`` and ``re_data`` before
any decision, so an RE input reaches only that register and ``re_ready``.
The framing and credit state therefore runs one cycle behind the port.
``re_ready`` is computed from the next value of that state, together with
the returned credits and the ``CONTROL.enable`` copy that the state takes
at the same edge, so the port sees the same ``re_ready`` as a dispatcher
without the input register. The register adds one cycle to the RE
broadcast and none to the credit return, since a returned credit reaches
``re_ready`` directly. A word taken at the port reaches the input register
of an engine in the far column seven cycles later.

Floorplan
---------

Engine
~~~~~~

The engine's six macros take 6,483 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Size (um)
     - Count
     - Place
   * - ``fakeram_256x128`` (grid buffer)
     - 16.72 x 84.0
     - 2
     - stacked on the west edge, pins east
   * - ``fakeram7_64x256`` (corr buffer)
     - 33.25 x 46.8
     - 2
     - north and south edges, one column east of the correlator, pins west
   * - ``fakeregfile_128x64`` (metric RAM)
     - 8.36 x 33.6
     - 2
     - east edge beside their lanes, pins west

The macros' pins are on their west edge in the library, so the grid
buffers are mirrored. The macros block M1 to M4 and the engine's only layer
above them, M5, runs north to south, so a macro is a wall to east-west
wires and each grid buffer must face open rows. The two grid buffers are
therefore stacked on the west edge with a few rows between them, whose
rails join the M5 straps over the buffers to the rest of the grid. Side by
side with a 12 um escape channel, as first planned, the outer buffer's pins
could leave only through the channel on M5 and global routing overflowed
there. A soft blockage at half density keeps the first 6 um east of the
grid buffers' pins clear for their escape routes. The correlator stands
east of the grid buffers and west of the corr buffers, so its input and
output paths are short. The corr buffers stand on the north and south
edges of their column rather than stacked at its centre, where they walled
the correlator off from the lanes and their read data overflowed global
routing in the rows between them. The
decision unit and the port registers fill the band along the south edge,
with the RE ports at the west end and the report ports at the east end.
The drain registers and their neighbourhood keep placement room for the
saturation change.

With about 4,100 um2 of cells at the planned 54% start utilization the
outline is ``(4,100 + 6,483) / 0.54 = 19,600`` um2, about 140 x 140 um. The
macro columns take 16.7 um (grid buffers), 33.3 um (corr buffers) and
8.4 um (metric RAMs) of the 140 um width. The outline is
fixed from the first synthesis and checked against these widths.

Top
~~~

The top is a 2:1 rectangle of about 620 x 310 um. Four engines stand in
the north row (``u_engine_0`` to ``u_engine_3``, west to east, R0, pin edge
south) and four in the south row (``u_engine_4`` to ``u_engine_7``, MX,
pin edge north), so both pin edges face the spine. The width is four
engines, three plain channels of at most 12 um and the edge margins. The
height is two engines and a spine of about 20 um, which holds all top
logic as a placement region. The top's own logic synthesizes to about
7,700 cells and 1,600 um2, which take 14% of the spine's 11,700 um2 of
rows.

The RE broadcast and the report chain run along the spine on M2 to M5. The
passing bus runs over the engine rows on M6, half over each row, and drops
to its stations in the spine on M7. The AXI and scan ports come north over
the south row on M7 to the middle of the spine.

Clocking
--------

The engine's six SRAMs are clocked from their own branch about 30 ps ahead
of the register tree, which covers the macros' 50 ps hold time and speeds
their reads. The top's tree drives each engine's ``clk`` pin early by the
engine's measured insertion delay at each corner, so the spine registers
and the engines' port registers are balanced in flat timing.

Each clock gate drives up to a few hundred registers spread across its
unit. Before the tree is built, the gate is cloned next to every group of
at most 16 registers within 16 um (half perimeter), and the clones drive
their registers directly. The gates are then leaves of one tree with the
free registers, and a gated register is clocked later than a free one by
the gate's own delay, about 30 ps at the slow corner. The clones of a gate
share its enable, which is fanned out to them by a buffer tree built by
location.

Port budgets count from the mean clock arrival at the port registers, so
the clock latency inside a level does not use up its port budgets. The
registers at a level's ports stay within 30 ps of their mean arrival, and
the level's insertion delay at each corner is stated in the integration
notes, so the next level up can drive the clock pin early by that amount.
The ``axi_clk`` tree is delayed to match ``clk`` at the registers that take
the configuration.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Path
     - Budget (ps)
     - Composition
   * - register to register
     - 789
     - 813.8 less 25 uncertainty
   * - SRAM output to register
     - 504
     - less 240 read (218 ps with 10% derate) and 45 capture
   * - register to SRAM input
     - 670
     - less 65 launch and 55 setup (50 ps with 10% derate)
   * - engine input port to its register
     - 407
     - half the period; the spine register takes the other half
   * - top output ``re_ready``
     - 423
     - 813.8 less 25 and 366 outside

Power
-----

Static IR drop is limited to 3% per rail and shared as 0.6% in the engine
and 2.4% at the top, since the two drops add. Both are computed at the
typical corner with these SRAM powers, which are the specification's and
are added to the macros' own Liberty power:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro
     - Power (mW)
     - Per engine (mW)
   * - ``fakeram_256x128``
     - 2.2
     - 4.4
   * - ``fakeram7_64x256``
     - 1.8
     - 3.6
   * - ``fakeregfile_128x64``
     - 1.2
     - 2.4

The top's power mesh is M8 and M9, joined to each engine's M5 straps by
via stacks. Its pitch and offsets over the engines are symmetric about the
spine, so both rows are fed at the same engine-relative points, and the
engine's IR run takes those points as its sources. The top's IR run takes a
bump array of at most 50 um pitch as its sources.

Saturation change
-----------------

After closure, correlations written to the corr buffer saturate at 10 bits
per part instead of wrapping. The change is made on the engine's routed
database as an ECO, so all eight placements carry it, with the outline,
pins and macro placement unchanged. The overflow flags exist already, so
only the 240 output selects between the shifter and the drain registers
change: each bit becomes a select between the wrapped bit and the
saturation value given by the sign. That is about 240 gates and 24 buffers,
about 1% of the engine's cells against the allowed 3% (780 cells).
