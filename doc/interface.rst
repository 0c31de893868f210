Interface
=========

The detector has one core clock (``clk``, 1228.8 MHz) and one register clock
(``s_axi_aclk``, 614.4 MHz). ``s_axi_aclk`` is ``clk`` divided by two in the
SoC clock controller, so every rising edge of ``s_axi_aclk`` coincides with a
rising edge of ``clk``. Paths between the two clocks are synchronous. Every
input is sampled on the rising edge of its clock and every output changes
only after a rising edge of its clock.

In this manual a *cycle* is one period of ``clk`` unless an AXI cycle is
named. All fields are little-endian: bit 0 is the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk``
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``re_data``
     - in
     - 128
     - ``clk``
     - PRB words: descriptor, then REs
   * - ``re_sop``
     - in
     - 1
     - ``clk``
     - first word of a PRB (the descriptor)
   * - ``re_valid``
     - in
     - 1
     - ``clk``
     - ``re_data`` and ``re_sop`` are valid
   * - ``re_ready``
     - out
     - 1
     - ``clk``
     - the detector takes the word this cycle
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - detection report
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - ``rpt_data`` is valid
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the report this cycle
   * - ``pass_in_data``
     - in
     - 512
     - ``clk``
     - neighbour's uplink IQ bus, west side
   * - ``pass_in_valid``
     - in
     - 1
     - ``clk``
     - neighbour's valid, west side
   * - ``pass_out_data``
     - out
     - 512
     - ``clk``
     - ``pass_in_data`` delayed by exactly three cycles, east side
   * - ``pass_out_valid``
     - out
     - 1
     - ``clk``
     - ``pass_in_valid`` delayed by exactly three cycles
   * - ``s_axi_aclk``
     - in
     - 1
     - ``s_axi_aclk``
     - register clock
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - register reset, synchronous, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``s_axi_aclk``
     - write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``s_axi_aclk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - byte enables of ``s_axi_wdata``
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``s_axi_aclk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - write response, always OKAY (0)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``s_axi_aclk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``s_axi_aclk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - read response, always OKAY (0)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``s_axi_aclk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 37
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - shift
     - scan chain outputs; driven low before scan insertion

Scan chains 0 to 31 belong to the engines (chain ``4e + c`` is chain ``c`` of
engine ``e``), chains 32 to 35 hold the top's ``clk`` registers, and chain 36
holds the ``s_axi_aclk`` registers.

RE port
-------

A transfer happens at a rising ``clk`` edge at which ``re_valid`` and
``re_ready`` are both 1. ``re_ready`` is driven from a register and does not
depend on ``re_valid`` in the same cycle. The source may change
``re_data`` and ``re_sop`` freely while ``re_valid`` is 0, and may withdraw
``re_valid`` at any time. A PRB is 169 words: the descriptor with
``re_sop`` = 1, then 168 RE words with ``re_sop`` = 0.

Descriptor word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned unchanged in the report
   * - 19:16
     - ``start``
     - first PUCCH symbol, 0 to 13
   * - 23:20
     - ``count``
     - number of PUCCH symbols
   * - 27:24
     - ``m0``
     - initial cyclic shift, 0 to 11
   * - 30:28
     - ``occ``
     - orthogonal cover index *i* (format 1)
   * - 31
     - reserved
     - ignored
   * - 32
     - ``format``
     - 0 for PUCCH format 0, 1 for format 1
   * - 33
     - ``two_bits``
     - 0 for one HARQ-ACK bit, 1 for two
   * - 39:34
     - reserved
     - ignored
   * - 63:40
     - ``phase``
     - base-sequence phase code of subcarrier *n* in bits 41+2n:40+2n
   * - 119:64
     - ``cs_offset``
     - cyclic-shift offset of symbol *l* in bits 67+4l:64+4l, 0 to 11
   * - 127:120
     - reserved
     - ignored

A phase code *c* stands for the base-sequence phase
:math:`\varphi(n) = 2c - 3`, that is -3, -1, 1 or 3 in units of
:math:`\pi/4`. The cyclic-shift offset of symbol *l* is the part of the
cyclic shift that the scheduler computes for that symbol (the symbol and
slot hopping term). The detector takes the shift of symbol *l* for
hypothesis *m* as :math:`(m + \mathrm{cs\_offset}(l)) \bmod 12`.

A descriptor is in error, and its PRB gets a report with the
descriptor-error flag and no detection, when any of these holds:

* ``count`` is 0, or ``start + count`` is greater than 14;
* ``format`` is 0 and ``count`` is greater than 2;
* ``format`` is 1 and ``count`` is less than 4;
* ``m0`` is greater than 11;
* ``cs_offset`` of a symbol from ``start`` to ``start + count - 1`` is
  greater than 11;
* ``format`` is 1 and ``occ`` is not less than ``floor(count / 2)``.

Fields of symbols outside the PUCCH and the reserved bits are not checked.
An erroneous PRB still takes 169 words at the port and one engine credit.

RE words
~~~~~~~~

RE word *w* (1 to 168, after the descriptor) carries subcarrier
``n = (w - 1) mod 12`` of symbol ``l = (w - 1) div 12``. All 14 symbols are
always sent. Antenna *a* (0 to 3) occupies bits 32a+31:32a, with the
in-phase part in bits 32a+31:32a+16 and the quadrature part in bits
32a+15:32a, both two's complement.

Framing
~~~~~~~

The dispatcher has a PRB open from the accepted descriptor to its 169th
word.

* A word with ``re_sop`` = 0 that arrives with no PRB open is taken and
  dropped, and the framing-error counter counts it.
* A word with ``re_sop`` = 1 that arrives while a PRB is open is taken and
  held. The dispatcher closes the open PRB by sending zero RE words to its
  engine up to the 169th word and marks it truncated, and
  ``FRAMING_COUNT`` counts the truncation at the early descriptor. The
  held descriptor then opens its PRB
  as usual. ``re_ready`` is 0 from the cycle after the early descriptor
  until the padding is sent and the held descriptor has an engine.
* Two descriptors in a row are the same case: the first PRB is padded with
  168 zero REs and marked truncated.

A truncated PRB is detected on its padded data, and its report carries the
truncation flag.

Flow control
~~~~~~~~~~~~

The dispatcher holds one credit for each engine. It takes a descriptor only
when some engine has a credit and ``CONTROL.enable`` is 1; it then gives the
PRB to the lowest-numbered engine that has a credit, and takes that credit.
An engine returns its credit when it can take another PRB in time
(:doc:`spec`, credit lead). After ``rst_n`` every engine has one credit.
Within a PRB the dispatcher takes one word a cycle while the source offers
one, and passes the source's pauses on to the engine. ``re_ready`` stays 1
after the last word of a PRB if the dispatcher still holds a credit and
``CONTROL.enable`` is 1, so a source that offers a word every cycle passes
its PRBs back to back, 169 cycles each, while credits last. A word with no
PRB open waits, like a descriptor, until a credit is free and
``CONTROL.enable`` is 1.

``re_ready`` is 0 from the first edge at which ``rst_n`` is sampled 0 (a
transfer may still complete at that edge) and for at least 8 cycles after
``rst_n`` is first sampled 1. By the 16th cycle after that it is 1 if a
credit is free and ``CONTROL.enable`` is 1. A word offered in the first
cycle after the reset waits and is taken then.

Reports
-------

A transfer happens at a rising ``clk`` edge at which ``rpt_valid`` and
``rpt_ready`` are both 1. Once ``rpt_valid`` is 1 it stays 1, and
``rpt_data`` stays unchanged, until the transfer. ``rpt_ready`` may be held
at 0 for any time. Every PRB that the dispatcher opens, and that no
``rst_n`` interrupts, gives exactly one report. Reports of one engine leave
in the order of their PRBs. Reports of different engines may leave in any
order. With ``rpt_ready`` held at 1 from a PRB's descriptor to its report,
the report leaves within 2,233 cycles after the PRB's last word is taken
at the port (for a truncated PRB, after the early descriptor that ends it
plus one cycle for each zero RE of its padding), whatever the reports of
other engines on the chain (:doc:`spec`, credit lead, and 7 cycles of RE
broadcast).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - the descriptor's tag
   * - 18:16
     - ``engine``
     - engine that detected the PRB, 0 to 7
   * - 19
     - ``format``
     - the descriptor's format
   * - 20
     - ``dtx``
     - the best metric lies below the DTX threshold
   * - 22:21
     - ``bits``
     - decided HARQ-ACK bits, b(0) in bit 21 and b(1) in bit 22
   * - 26:23
     - ``doppler``
     - Doppler hypothesis *k* of the best metric, 0 to 15
   * - 42:27
     - ``metric``
     - best metric
   * - 58:43
     - ``reference``
     - reference metric
   * - 59
     - ``overflow``
     - a correlation of the PRB did not fit 10 bits
   * - 60
     - ``truncated``
     - the PRB was cut short and padded
   * - 61
     - ``desc_error``
     - the descriptor is in error; no detection
   * - 63:62
     - reserved
     - 0

``bits`` is 0 for a one-bit PRB's b(1). ``bits``, ``doppler`` and ``metric``
belong to the best hypothesis also when ``dtx`` is 1. A report with
``desc_error`` = 1 carries the tag, engine, format and truncation flag, and
0 in every other field.

Passing bus
-----------

``pass_out_data`` and ``pass_out_valid`` in a cycle equal ``pass_in_data``
and ``pass_in_valid`` three cycles earlier, in every cycle and in both
directions of ``rst_n`` and ``s_axi_aresetn``. The three register stages
have no reset, so neither reset loses a word. ``pass_out_data`` is
meaningful only where ``pass_out_valid`` is 1, since the data stages load
only with a valid word.

AXI4-Lite registers
-------------------

The register port is AXI4-Lite with 12-bit byte addresses and 32-bit data,
without ``PROT``. Addresses are word aligned (bits 1:0 are ignored). Every
AXI output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x50554343
     - identity
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00010027
     - 3:0 engines less one (7), 7:4 lanes per engine, 23:16 version (1)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x00000001
     - 0 ``enable``: the dispatcher opens new PRBs
   * - 0x00C
     - ``DTX_THRESHOLD``
     - RW
     - 0x00000400
     - 15:0 DTX threshold per (symbol, antenna) term, in squared
       correlation units
   * - 0x010
     - ``CORR_SHIFT``
     - RW
     - 0x00000006
     - 3:0 right shift of the correlations
   * - 0x014
     - ``STATUS``
     - RO
     - 0x000000FF
     - 7:0 engine credits held by the dispatcher, 8 a PRB is open, 9 padding
   * - 0x020
     - ``PRB_COUNT``
     - RO
     - 0
     - PRBs opened; a held descriptor counts when its PRB opens after the
       padding
   * - 0x024
     - ``REPORT_COUNT``
     - RO
     - 0
     - reports sent
   * - 0x028
     - ``DTX_COUNT``
     - RO
     - 0
     - reports sent with ``dtx`` = 1
   * - 0x02C
     - ``FRAMING_COUNT``
     - RO
     - 0
     - dropped words plus truncated PRBs
   * - 0x030
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - reports sent with ``overflow`` = 1

Bits not listed read 0 and ignore writes. Other addresses read 0 and ignore
writes, with an OKAY response. The five counters are 32 bits wide, count on
``clk``, wrap at 2^32, and are cleared only by ``rst_n``. ``STATUS`` and
the counters show their ``rst_n`` values while the core is in reset.

Write
~~~~~

The slave takes the write address and the write data independently, each
when its holding register is empty. The write takes effect at the
``s_axi_aclk`` edge that raises ``s_axi_bvalid``, one or more AXI cycles
after both are held, and honours ``s_axi_wstrb`` byte by byte. The next
write address and data are taken after the response handshake. A write to
a read-only register has no effect.

Read
~~~~

The slave takes a read address when no read response is pending. The value
returned is the register's value just before the ``s_axi_aclk`` edge that
completes the address handshake, and ``s_axi_rvalid`` rises at that edge.
A read whose address handshake completes at the edge where a write takes
effect returns the value from before the write. A counter read returns the
events at edges up to two ``clk`` edges before the capture edge (three for
``PRB_COUNT`` and ``FRAMING_COUNT``), and all 32 bits belong to one count.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

``DTX_THRESHOLD`` and ``CORR_SHIFT`` are copied to ``clk`` registers and
carried to the engines, which sample them with each descriptor. A new value
applies to every PRB whose descriptor is taken 16 or more cycles after the
write takes effect. PRBs whose descriptors are taken earlier may see either
value. Once ``CONTROL.enable`` is cleared, no descriptor is taken at or after the
third ``clk`` edge after the write takes effect, except an early descriptor
inside an open PRB, which is held until ``CONTROL.enable`` is 1 again, and
an open PRB is finished.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the dispatcher, RE and report stages, report output, counters
       and engines. PRBs and reports in flight are lost. The AXI registers
       keep their values. The passing bus is not affected.
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles
     - returns the AXI registers to their reset values and drops a
       transaction in progress. The core continues; PRBs whose
       descriptors are taken 16 or more cycles after the reset ends use the
       reset values.

Both resets are pipelined: two register stages at the top and two more in
each engine for ``rst_n``, and two for ``s_axi_aresetn``. The minimum
lengths cover these stages, the credit pipelines between the engines and
the dispatcher, and the three passing-bus stages. The two resets may be
asserted together or apart, in any order.

From the first edge at which ``rst_n`` is sampled 0, ``re_ready`` and
``rpt_valid`` are 0, and they stay 0 while ``rst_n`` is 0. While
``s_axi_aresetn`` is 0, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and they
stay 0 for two AXI cycles after ``s_axi_aresetn`` is first sampled 1. A request held valid from the first AXI cycle after the reset is taken
within eight AXI cycles.

After reset no control output is unknown, provided ``pass_in_valid`` was
known for the last three cycles. The first descriptor after ``rst_n`` goes
to engine 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI read and write to one address, handshakes at one edge
     - the read returns the value from before the write
   * - AXI write address and data in different cycles, either first
     - the write waits for both; the order is free
   * - counter read while it counts
     - the count as Read gives it
   * - several engines hold a credit when a descriptor arrives
     - the lowest-numbered one takes the PRB
   * - two engines return credits in one cycle
     - both are counted; the order is free
   * - two engines offer reports in one cycle, or an engine and the
       report chain
     - each report stage takes its upstream report and its local reports
       in turn; every report leaves once, and the order between engines is
       free
   * - descriptor in error
     - an engine takes the PRB as usual and reports ``desc_error``
   * - early ``re_sop``
     - the open PRB is padded and reported as truncated; the new PRB
       follows
   * - missing ``re_sop``
     - each word with no PRB open is dropped and counted
   * - ``CONTROL.enable`` cleared while a PRB is open
     - the PRB is finished; no further PRB is opened
