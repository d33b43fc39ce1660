Interface
=========

Rengo-IRE is seen from outside through its sample input, its DAC output and an AHB-Lite slave. This
document gives every port, register, table and status bit, and the outcome wherever two requests can
meet on one address or resource. The arithmetic behind the samples is in the specification, section
Datapath.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_smp``
     - in
     - 1
     -
     - Sample clock, 140 MHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz, asynchronous to ``clk_smp``
   * - ``rst_smp_n``
     - in
     - 1
     - none
     - Sample-domain reset, active low, asynchronous source, synchronized inside
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released in step with ``hclk``, used directly as a synchronous reset
   * - ``smp_iq``
     - in
     - 24
     - ``clk_smp``
     - Victim sample, I in [11:0] and Q in [23:12], two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - ``smp_iq`` holds a sample in this cycle
   * - ``smp_sync``
     - in
     - 1
     - ``clk_smp``
     - This sample is the first of a victim chirp; taken only with ``smp_valid``
   * - ``dac_iq``
     - out
     - 32
     - ``clk_smp``
     - Output sample, I in [15:0] and Q in [31:16], two's complement
   * - ``dac_valid``
     - out
     - 1
     - ``clk_smp``
     - ``dac_iq`` carries a sample of a running aggressor
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave: ``hsel``, ``haddr[12:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 1, 8
     -
     - Scan enable and chain inputs; hold ``scan_en`` at 0 in functional use
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - Chain outputs; driven low until the chains are stitched

Sample input
~~~~~~~~~~~~

A sample is taken at every rising edge of ``clk_smp`` at which ``smp_valid`` is high. ``smp_sync`` marks
the first sample of a victim chirp and is ignored when ``smp_valid`` is low. A chirp ends at the next
taken ``smp_sync``. Gaps in ``smp_valid`` are allowed; the estimator and the tracking loop then skip the
lag products that span the gap.

DAC output
~~~~~~~~~~

``dac_iq`` changes at every rising edge of ``clk_smp``, one sample per cycle. ``dac_valid`` is high
while the aggressor runs, that is from the first aggressor chirp start after ``SYN_EN`` is set until
``SYN_EN`` is cleared, delayed by the output pipeline. While ``dac_valid`` is low, ``dac_iq`` still
carries the combiner's sum, which is zero unless an echo channel holds earlier samples.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave decodes an 8 KiB window. Only 32-bit transfers (``hsize`` = 2) to word-aligned addresses are
supported. Each transfer is carried to the ``clk_smp`` domain as one request, so the data phase of every
accepted transfer is extended with ``hreadyout`` low for several ``hclk`` cycles. IDLE and BUSY
transfers get a zero-wait OKAY.

.. list-table:: Transfer outcomes
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not zero
     - ERROR
     - none; not sent to ``clk_smp``
   * - The ``clk_smp`` domain is in reset, as seen from ``hclk``
     - ERROR
     - none
   * - Table window while ``CTRL.SYN_EN`` is 1
     - ERROR
     - none
   * - Capture window while a capture is armed or running
     - ERROR
     - none
   * - Write to the capture window
     - ERROR
     - none
   * - Unused register address, or registers of a channel that is not built
     - OKAY
     - reads 0, writes ignored
   * - Any other
     - OKAY
     - performed once

An ERROR response takes two cycles, as AHB-Lite requires: ``hresp`` high with ``hreadyout`` low, then
``hresp`` high with ``hreadyout`` high. A transfer that gets ERROR has no effect. A transfer that gets
OKAY was performed exactly once.

Register map
------------

All registers live in the ``clk_smp`` domain. Offsets are from the base of the window. Bits not listed
read 0 and ignore writes. Reset values are 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4952_4541
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] number of echo channels built
   * - 0x008
     - ``CTRL``
     - RW
     - [0] ``EST_EN``, [1] ``SYN_EN``, [2] ``LOOP_EN``, [3] ``PMCW``
   * - 0x00C
     - ``APPLY``
     - RW
     - [0] ``ARM``, [1] ``COMMIT``
   * - 0x010
     - ``STATUS``
     - RO, W1C (an event in the cycle of the clear wins)
     - [0] ``SNAP_OVERRUN`` (W1C), [1] ``FIT_DROPPED`` (W1C), [2] ``CAP_DONE`` (W1C), [3] ``CAP_BUSY``,
       [4] ``FIT_BUSY``, [5] ``RUNNING``
   * - 0x014
     - ``CAP_CTRL``
     - RW
     - [0] ``CAP_ARM``
   * - 0x018
     - ``TIMESTAMP``
     - RO
     - Free-running ``clk_smp`` cycle count
   * - 0x020
     - ``NCO_FREQ``
     - RW, shadow
     - Aggressor start frequency, cycles per sample times 2^32
   * - 0x024
     - ``NCO_SLOPE``
     - RW, shadow
     - Aggressor frequency step per sample, times 2^32
   * - 0x028
     - ``NCO_PHASE``
     - RW, shadow
     - Aggressor start phase, turns times 2^32
   * - 0x02C
     - ``FREQ_OFFSET``
     - RW, shadow
     - Target frequency offset from the victim at the aggressor chirp start, times 2^32, signed
   * - 0x030
     - ``SLOPE_OFFSET``
     - RW, shadow
     - Target slope offset from the victim, per sample, times 2^32, signed
   * - 0x034
     - ``START_DELAY``
     - RW, shadow
     - [15:0] samples from the victim chirp start to the aggressor chirp start
   * - 0x038
     - ``DRIFT``
     - RW, shadow
     - [15:0] signed, added to the start delay after each victim chirp start
   * - 0x03C
     - ``CHIP_LENGTH``
     - RW, shadow
     - [15:0] samples per PMCW chip; 0 acts as 1
   * - 0x040
     - ``CODE_LENGTH``
     - RW, shadow
     - [12:0] chips in the PMCW code; 0 acts as 8192
   * - 0x044
     - ``ENV_RATE``
     - RW, shadow
     - [15:0] envelope position step per sample
   * - 0x048
     - ``DIRECT_GAIN``
     - RW, shadow
     - [15:0] gain of the direct aggressor term, unsigned, 0x8000 is 1.0
   * - 0x04C
     - ``CH_ENABLE``
     - RW, shadow
     - [N-1:0] echo channel enables
   * - 0x050
     - ``LOOP_GAIN``
     - RW
     - [7:0] ``KP`` (phase), [15:8] ``KF`` (frequency), [23:16] ``KS`` (slope), unsigned
   * - 0x080
     - ``RES_START_TIME``
     - RO
     - Snapshot: ``TIMESTAMP`` at the fitted chirp's ``smp_sync`` sample; reading freezes the snapshot
   * - 0x084
     - ``RES_START_FREQ``
     - RO
     - Snapshot: fitted frequency at the chirp start, 2^-16 cycles per sample, signed
   * - 0x088
     - ``RES_SLOPE``
     - RO
     - Snapshot: fitted slope, 2^-32 cycles per sample per sample, signed
   * - 0x08C
     - ``RES_INFO``
     - RO
     - Snapshot: [12:0] fitted product count, [30] overrun during the freeze, [31] invalid;
       reading releases the freeze
   * - 0x100 + 0x20 k
     - ``CH_DELAY`` (channel k)
     - RW, shadow
     - [8:0] delay in samples, 1 to 256; 0 acts as 1 and values over 256 act as 256
   * - 0x104 + 0x20 k
     - ``CH_DOPPLER`` (channel k)
     - RW, shadow
     - Doppler phase step per sample, turns times 2^32
   * - 0x108 + 0x20 k
     - ``CH_GAIN`` (channel k)
     - RW, shadow
     - [11:0] echo gain, unsigned, 0x800 is 1.0

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
     - Word format
   * - 0x0400 to 0x07FF
     - Sine/cosine table, 256 words
     - [31:16] cosine, [15:0] sine of the angle (i + 0.5) / 1024 turns for word i, signed, full scale
       32767
   * - 0x0800 to 0x0BFF
     - Envelope table, 256 words
     - [15:0] amplitude, unsigned, 0xFFFF is full scale; [31:16] read 0
   * - 0x0C00 to 0x0FFF
     - PMCW code, 256 words
     - Chip c is bit c[4:0] of word c[12:5]; 1 inverts the aggressor sample
   * - 0x1000 to 0x1FFF
     - Capture buffer, 1,024 words, read only
     - [23:0] ``smp_iq``, [24] ``smp_sync``

The sine/cosine table holds what the host writes; the angles above are the ones the datapath assumes.
The three synthesizer tables are read in every cycle while ``SYN_EN`` is 1, so they can be accessed
only while it is 0. The table memories are not reset.

Shadow registers and apply
--------------------------

Registers marked shadow are written to a shadow copy and reach the datapath only when the whole set is
applied. Reading returns the shadow copy. An apply copies every shadow register at the same edge.

* Writing 1 to ``ARM`` sets it. The set is applied at the first taken ``smp_sync`` sample that enters the
  input register after the edge at which ``ARM`` was set, and ``ARM`` then clears. ``ARM`` reads 1 while
  pending. Settings applied by an arm take effect with the victim chirp that this ``smp_sync`` starts.
* Writing 1 to ``COMMIT`` applies the set at the edge at which the write takes effect and clears a
  pending ``ARM``. ``COMMIT`` reads 0. An ``ARM`` written at an apply edge stays pending for the next
  ``smp_sync``.
* Writing 0 to ``ARM`` or ``COMMIT`` has no effect.
* A write to a shadow register at the apply edge lands in the shadow copy only; the apply takes the
  value from before the write.

Because nothing reaches the datapath between applies, a victim chirp boundary that falls between the
host's writes cannot split a set.

Estimator results
-----------------

At each victim chirp end the fit of the ending chirp is computed, and the result is copied into the
snapshot ``RES_*`` when the computation completes (specification, section Linear fit). A chirp with fewer
than two fitted lag products, or with a zero denominator, keeps the previous ``RES_START_TIME``,
``RES_START_FREQ`` and ``RES_SLOPE`` and sets ``RES_INFO.invalid``. ``RES_INFO`` always gets the
fitted chirp's own count, and a valid result clears invalid. The first ``smp_sync`` after ``EST_EN`` is
set only starts a chirp, and a chirp is fitted only if ``EST_EN`` stayed high from its start. A chirp that ends while the previous one is still being fitted
is not fitted, and ``STATUS.FIT_DROPPED`` is set.

Reading ``RES_START_TIME`` freezes the snapshot. ``RES_START_FREQ`` and ``RES_SLOPE`` then return the
frozen values, and reading ``RES_INFO`` returns the frozen value and releases the freeze. A result that
completes while the snapshot is frozen, or at the edge of the freezing read, is discarded, and sets
``STATUS.SNAP_OVERRUN`` and ``RES_INFO[30]`` of the frozen snapshot; ``RES_INFO[30]`` clears at the
next snapshot update. A result that completes at the edge of the releasing read lands. Reads of the
other words without a freeze return the current snapshot.

Capture buffer
--------------

Writing 1 to ``CAP_ARM`` arms a capture, and ``CAP_ARM`` reads as ``CAP_BUSY``. It starts at the first
taken ``smp_sync`` sample after the edge of the write and writes the
next 1,024 taken samples, that one first, to words 0 to 1023. ``CAP_BUSY`` is high from the arm to the
last write; ``CAP_DONE`` is then set, one cycle after ``CAP_BUSY`` falls (specification, section Fixed
latencies). Wait for ``CAP_DONE``, not for ``CAP_BUSY`` low. ``CAP_ARM`` written while ``CAP_BUSY`` is
high is ignored. Arming leaves ``CAP_DONE`` set; only a write of 1 to it, or ``rst_smp_n``, clears it. A
capture runs whatever ``CTRL`` holds. The buffer holds its contents until the next capture overwrites
them; it is not reset.

Resets
------

Each domain has its own reset. The reset of one domain alone leaves the other running.

``rst_smp_n`` low returns every ``clk_smp`` register to its reset value: control, shadow and active
settings, snapshot, status, the NCO, the tracking loop, the echo channels and the capture state. The
table, capture and delay-line memories keep their contents. A capture cut by the reset keeps every
sample taken before the edge that asserts the internal reset, 2 to 3 edges after ``rst_smp_n`` falls.
``dac_iq`` and ``dac_valid`` are 0 from the edge after that one until the internal reset is released. A
host transfer in flight is answered OKAY if it was performed before the reset, and ERROR with no effect
otherwise; a register written just before the reset then returns to its reset value like every other. Transfers get ERROR until the ``hclk`` side has seen the release. The release
is seen at most 3 ``clk_smp`` cycles plus 3 ``hclk`` cycles after ``rst_smp_n`` rises.

``hresetn`` low resets the AHB slave and the ``hclk`` side of the bridge. ``hreadyout`` is high and
``hresp`` low while it is low. A transfer in flight when it falls is either performed once, before any
later transfer, or not at all. The ``clk_smp`` domain keeps all settings and keeps running. A transfer
may start in the first ``hclk`` cycle after release; its data phase is held with ``hreadyout`` low until
the ``clk_smp`` side has seen the release, and it is then performed.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_smp_n``
     - 24 ``clk_smp`` cycles and 12 ``hclk`` cycles, whichever is longer
   * - ``hresetn``
     - 8 ``hclk`` cycles and 5 ``clk_smp`` plus 4 ``hclk`` cycles, whichever is longer, with ``clk_smp``
       running

Both clocks must run during either reset. ``hclk`` may stop while no transfer is in flight. The lengths
are derived in the specification, section Reset and handshake timing.
