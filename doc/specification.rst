Specification
=============

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC. It takes the victim
radar's down-converted chirp at 140 MS/s, estimates each chirp, and synthesizes an aggressor signal that a
tracking loop holds at a programmed frequency and slope offset, phase and timing drift from the victim.
Delayed, Doppler-rotated and gain-scaled copies of the aggressor are added to it, and the sum leaves on
the DAC bus at one complex sample per cycle. A host reaches the registers and tables over AHB-Lite.
Ports, registers and collisions are in the interface document; this document gives the datapath
exactly, so that the reference model (``model/``) and the RTL compute the same samples.

Cycle numbering
---------------

Times are counted in rising edges of ``clk_smp``. "After edge c" means the value a register holds
between edge c and edge c + 1. A victim sample taken at edge t is in the input register after edge t.
All arithmetic is two's complement. ``x >>> k`` is an arithmetic shift right (rounding toward minus
infinity). ``wrapN(x)`` keeps the low N bits as a signed value. ``satN(x)`` clamps to the signed N-bit
range. ``neg16(x)`` is ``-x`` except that ``neg16(-32768)`` is 32767.

Datapath
--------

Input stage
~~~~~~~~~~~

The input register holds ``xi[t] = smp_iq[11:0]``, ``xq[t] = smp_iq[23:12]`` (12-bit signed),
``v[t] = smp_valid`` and ``s[t] = smp_sync & smp_valid`` after edge t.

Lag product
~~~~~~~~~~~

``p[t] = x[t] * conj(x[t-1])``:

* ``pr[t] = xi[t] * xi[t-1] + xq[t] * xq[t-1]``
* ``pq[t] = xq[t] * xi[t-1] - xi[t] * xq[t-1]``

both exact in 25 bits. The product is valid, ``pv[t]``, when ``v[t]``, ``v[t-1]``, ``CTRL.EST_EN``,
the estimator has seen a chirp start since ``EST_EN`` was set, and ``s[t]`` is 0. A product that spans a
chirp boundary or a gap in ``smp_valid`` is therefore never valid, and the fit and the tracking loop
ignore it. ``pv[t]`` uses ``EST_EN`` as it stands after edge t. The products are registered after edge t + 1 and the sums after edge t + 2.

Phase difference
~~~~~~~~~~~~~~~~

The instantaneous frequency ``f[t]`` (16-bit signed, 2^-16 cycles per sample) is the angle of
``p[t]`` by a vectoring CORDIC, exactly as follows::

    x, y, z = pr, pq, 0                 # 27-bit signed x and y
    if x < 0: x, y, z = -x, -y, 0x8000
    for i in 0 .. 11:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    f = wrap16(z)

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

``f[t]`` is registered after edge t + 8, with its valid flag ``pv[t]``. The CORDIC takes six stages
of two iterations each, because one exact 27-bit iteration takes about 3.4 ns at the slow corner. The
RTL carries x and the magnitude of y in 24 bits, which gives the same result: the vector starts at
2^23 or less, grows by less than 1.65, and x never decreases.

Linear fit
~~~~~~~~~~

Within a chirp, ``n[t]`` is the number of edges since the chirp's ``smp_sync`` sample (0 for that
sample). A product is fitted when ``pv[t]`` is 1 and ``n[t]`` is below 4096. Over the fitted products of
one chirp the fit keeps::

    S0 = count,  S1 = sum n,  S2 = sum n^2,  Sf = sum f,  Snf = sum n * f

At the chirp end (the next taken ``smp_sync``) these sums are handed to the fit engine and cleared.
The engine computes, with exact integers and division truncated toward zero::

    den       = S0 * S2 - S1^2                               (48 bits, never negative)
    slope     = sat32(((S0 * Snf - S1 * Sf) * 2^16) / den)
    startfreq = sat32((S2 * Sf - S1 * Snf) / den)

The result is valid when ``S0`` is at least 2 and ``den`` is not zero. The engine takes a fixed
``L_FIT`` cycles (table Fixed latencies) from the chirp end to the snapshot update. ``RES_START_TIME``
is the ``TIMESTAMP`` value after the edge that took the chirp's ``smp_sync`` sample. A chirp end that
arrives while the engine is busy is not fitted.

Aggressor synthesizer
~~~~~~~~~~~~~~~~~~~~~

The NCO holds 32-bit ``slope``, ``freq``, ``phase`` and ``ofs`` accumulators, a 24-bit envelope position
``pos``, a 16-bit chip sample count ``cc`` and a 13-bit chip index ``chip``. While ``SYN_EN`` is 0 it is
stopped, cleared and not running. While ``SYN_EN`` is 1 the first restart makes it running, and at every
later edge c::

    if restart[c]:
        slope, freq, phase, ofs = NCO_SLOPE, NCO_FREQ, NCO_PHASE, FREQ_OFFSET      (active values)
        pos, cc, chip = 0, 0, 0
    elif running:
        slope = slope + cs[c]
        freq  = freq + slope + cf[c]           # old slope
        phase = phase + freq + cp[c]           # old freq
        ofs   = ofs + SLOPE_OFFSET
        pos   = min(pos + ENV_RATE, 2^24 - 1)
        if cc == CHIP_LENGTH - 1: cc = 0; chip = (chip + 1) mod CODE_LENGTH
        else:                     cc = cc + 1

Settings used at every edge (``SLOPE_OFFSET``, ``ENV_RATE``, ``CHIP_LENGTH``, ``CODE_LENGTH``) take
their new values at the edges after the apply edge. Sums wrap at 32 bits. ``cs``, ``cf`` and ``cp`` are the tracking loop's corrections for that edge, zero
when none arrive.

The NCO's step at edge c uses ``SYN_EN`` as it stands after edge c - 1, and a ``smp_sync`` taken at
edge t schedules a restart if ``SYN_EN`` is 1 after edge t. Such a sample schedules the restart at edge
t + 10 + d, where d is the current start delay. A later ``smp_sync`` before that edge replaces the
pending restart, and so does a ``smp_sync`` taken at edge t + 8 + d or t + 9 + d. The current start
delay is ``START_DELAY`` for the first ``smp_sync`` after an apply or after ``SYN_EN`` rises (an apply
at edge t + 1 counts as before a ``smp_sync`` taken at edge t), and after each use it changes to
``min(max(d + DRIFT, 0), 65535)``. The chip count and chip index wrap when they reach or pass their
lengths. A lowered ``CHIP_LENGTH`` wraps the chip count at the next edge, and a lowered ``CODE_LENGTH``
wraps the chip index at its next advance. ``PMCW`` is taken after edge c for
``a[c]``. The loop products formed after edge t + 10 use ``LOOP_GAIN`` as it stands after edge t + 8.

Aggressor sample
~~~~~~~~~~~~~~~~

The aggressor sample ``a[c]`` (16-bit I and Q) is made from the NCO state after edge c. With
``W = sine_table[phase[29:22]]``, ``C = W[31:16]`` and ``S = W[15:0]`` (signed)::

    quadrant phase[31:30]:  0: (C, S)   1: (neg16(S), C)   2: (neg16(C), neg16(S))   3: (S, neg16(C))
    if PMCW and code bit of chip: (I, Q) = (neg16(I), neg16(Q))
    E = envelope_table[pos[23:16]]                              (unsigned 16-bit)
    a[c] = ((I * E) >>> 16, (Q * E) >>> 16)

``a[c]`` is 0 while the NCO is not running. ``a[c]`` is registered after edge c + 6.

Tracking loop
~~~~~~~~~~~~~

For the product of the sample taken at edge t, the frequency error is formed after edge t + 9 from the
registers as they stand after edge t + 8::

    e = wrap16(f[t] + ofs[31:16] - freq[31:16])

``e`` is 0 unless ``pv[t]``, ``LOOP_EN`` and the NCO is running. After edge t + 10 the filter holds
``e * KP``, ``e * KF`` and ``e * KS`` (signed by unsigned, 24 bits), and after edge t + 11 the correction
register beside the NCO holds::

    cp = (e * KP) << 8      cf = (e * KF) << 4      cs = e * KS      (sign-extended to 32 bits)

These are ``cp[c]``, ``cf[c]`` and ``cs[c]`` for c = t + 12. A restart at that edge discards them.
The frequency path is proportional and the slope path integrates the error, so the loop is of second
order in frequency.

Echo channels
~~~~~~~~~~~~~

Channel k delays the aggressor by ``D`` samples (its active ``CH_DELAY`` taken into 1 to 256), rotates it
by its Doppler phasor and scales it by its gain. Its term for output index c is::

    echo_k[c] = ((aI * PC - aQ * PS) >>> 11, (aI * PS + aQ * PC) >>> 11)   with (aI, aQ) = a[c - D]
    PC = (G * rc) >>> 11,  PS = (G * rs) >>> 11                          G = CH_GAIN, 12-bit unsigned

``(rc, rs)`` is the Doppler phasor of ``dph_k[c]``: with ``q = dph[31:30]`` and ``i = dph[29:24]``,
``R = ROM[i]`` is unfolded by quadrant as the sine table is (plain negation). ``ROM[i]`` holds
``round(2047 * cos(2 pi (i + 0.5) / 256))`` and ``round(2047 * sin(...))``, i = 0 to 63, generated by
``scripts/gen_phasor_rom.py``.

The Doppler phase runs per output index. For an apply at edge r, ``dph_k[c] = dph_k[c - 1] + step`` with
the old ``CH_DOPPLER`` for c up to ``r + K_DOP`` and the new one after. A channel restarts when it is
enabled by an apply, or when an apply changes its delay; ``dph_k[r + K_DOP]`` is then 0. After a restart
at apply edge r, ``echo_k[c]`` is 0 for ``r - 7 <= c < r + D + K_FILL``, and lower indices use the old
enable and delay, so no stale or unwritten delay-line word reaches the output. A disabled channel adds 0
and keeps ``dph_k`` at 0.

Delays 1 and 2 come from bypass registers and 3 to 256 from the two-port SRAM. Its write port writes
``a[c]`` at the edge that delivers it on the aggressor bus, and its read port reads the address
``D - 2`` words behind the write address. The two ports therefore never address one word at one edge;
the RTL asserts this. A restart is a change of the effective delay D (so 0 to 1 or 300 to 511 is none),
and the fill mask follows the latest restart. ``CH_GAIN`` active after edge c + 1 is used for
``echo_k[c]``, so a new gain applies from index r - 1. A channel disabled by an apply at edge r adds 0
from index r - 7. Each channel registers its settings beside itself, one edge after the register
file, because the register file can be 1.5 mm away.

Combiner
~~~~~~~~

::

    y[c] = sat16((a[c] * DIRECT_GAIN) >>> 15 + sum over k of echo_k[c])       for I and Q alike
    dac_iq after edge c + 11 = {yQ[c], yI[c]}
    dac_valid after edge c + 11 = running[c]

``DIRECT_GAIN`` is the active value after edge c + 8, so an apply at edge r changes it from y[r - 8] on.

Fixed latencies
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - input to NCO
     - 12
     - a sample taken at edge t corrects the NCO state after edge t + 12
   * - NCO to output
     - 11
     - NCO state after edge c gives ``dac_iq`` after edge c + 11
   * - loop
     - 24
     - a sample taken at edge t first changes ``dac_iq`` after edge t + 23 (24 edges, bound 26)
   * - ``L_FIT``
     - 153
     - the snapshot updates, or ``SNAP_OVERRUN`` of a discarded result is set, after edge t + 153 for a
       chirp ending with a ``smp_sync`` taken at edge t; a chirp end less than 144 edges after the last
       fitted one is not fitted
   * - ``K_FILL``
     - 8
     - echo masked after a channel restart
   * - ``K_DOP``
     - 1
     - a restart sets ``dph_k[r + 1]`` to 0, and a new step applies from index r + 2
   * - ``FIT_BUSY``
     - 9 to 151
     - high after edges t + 9 to t + 151 for a fitted chirp end taken at edge t
   * - ``FIT_DROPPED``
     - 10
     - set after edge t + 10 for a chirp end taken at edge t that is not fitted because the previous fit is
       still running
   * - ``CAP_BUSY``, ``CAP_DONE``
     - 1, 2
     - for a capture whose last sample is taken at edge L, ``CAP_BUSY`` falls after edge L + 1 and
       ``CAP_DONE`` is set after edge L + 2, so ``STATUS`` shows neither bit for one cycle

Reset and handshake timing
--------------------------

``rst_smp_n`` passes a two-flop synchronizer; the internal reset follows 2 to 3 edges after either edge
of the pin. Each clock gate's enable is its function enable or the domain's reset, and the gate's latch
adds one edge, so every gated register sees at least one reset edge. The ``hclk`` side learns of the
reset through a two-flop synchronizer and then sends no new request. A request already sent is never
taken back. The ``clk_smp`` side, while in reset, copies the synchronized request into its last-seen
request and its acknowledge, and answers a request that it did not perform with ERROR. The ``hclk`` side
clears its request toggle during its own reset while its synchronized view of the ``clk_smp`` reset is
high, which lags the release of ``clk_smp`` by 2 to 3 ``hclk`` edges. This is safe because its
registered ``hclk`` reset changes one ``hclk`` cycle (10 ns) before the clear and each ``hclk`` to
``clk_smp`` path is bounded to 7.143 ns, so ``clk_smp`` sees the ``hclk`` reset no later than the
cleared toggle and takes no request at that edge. A response raised at the edge that performed an access
(a table write and its acknowledge share one edge) still wins, so OKAY always means performed and ERROR
never has an effect. From the pin, the internal reset takes up to 3 ``clk_smp`` edges, the copy into the
acknowledge 1 more, its synchronizer into ``hclk`` up to 3 ``hclk`` edges, the ERROR answer 2 and a
second queued transfer's ERROR 2 more, about 110 ns in all. The minimum ``rst_smp_n`` length in the
interface document (24 ``clk_smp`` cycles, 171 ns) covers this, so that both a transfer in flight and
the next one are answered before the release and a transfer can start in the first ``hclk`` cycle after
it.

``hresetn`` is registered in ``hclk`` and passes a two-flop synchronizer into ``clk_smp``, which returns
its view through another synchronizer. After release the ``hclk`` side holds the first transfer until that
returned view shows the release, so that ``clk_smp`` never sees a new request while it still sees the
``hclk`` reset. This holds only if the returned view shows the reset by the edge that takes the release.
Otherwise the first transfer after the release is sent at the next edge, before the acknowledge of a
request cut by the reset has returned; it then completes at once with the cut request's data or ERROR, and
is not performed. From the first ``hclk`` edge that samples ``hresetn`` low, the synchronizer into
``clk_smp`` takes up to 4 ``clk_smp`` edges (a crossing delay of up to one cycle and a late first stage),
the one-cycle delay 1 more and the synchronizer back up to 4 ``hclk`` edges: 5 ``clk_smp`` plus 4 ``hclk``
cycles, 75.7 ns at 140 and 100 MHz. The minimum ``hresetn`` length in the interface document is the longer
of this and 8 ``hclk`` cycles, so 8 ``hclk`` cycles (80 ns) at those clocks.

Size
----

The channel count is the top's parameter ``ECHO_CHANNELS``. It is 3 for revisions A and B. The four-channel
derivative sets it to 4 through the define ``IRE_ECHO_CHANNELS`` in its design description
(``designs/rengo_ire_ch4.json``), so that simulation, synthesis and sign-off all elaborate four channels from the
same RTL. The counts are from ``reports/synth_cells.txt``: the first synthesis of each level, with Booth
multipliers (revision A's in run 010, unchanged byte for byte until run 032, and the derivative's in run 032),
and the synthesis that is built since run 036, with array multipliers (run 035).

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (``rengo_ire``)
     - Derivative (``rengo_ire_ch4``)
   * - Echo channels
     - 3
     - 4
   * - Logic cells (buffers and ties aside), first synthesis
     - 53,832
     - 60,893
   * - Logic cells, as built
     - 54,570
     - 61,495
   * - Standard-cell area at synthesis, as built
     - 0.882 mm2
     - 0.998 mm2
   * - Flip-flops
     - 6,107
     - 6,912
   * - Clock gates
     - 4
     - 5
   * - SRAMs
     - 10
     - 11

Floorplan
---------

The block is flat, with ``ECHO_CHANNELS`` = 3. On the same RTL, synthesis gave 53,626 logic cells at
N = 3, 60,825 at N = 4 and 68,075 at N = 5, so N = 3 comes nearest the planned 32,000 (run 003). Utilization is the standard-cell area
after scan plus the macro area, over the core area, and starts at 52%. The outline is derived from the
synthesized netlist by ``scripts/plan.py``; since RTL freeze it is fixed in the level's settings
(``flow/levels/rengo_ire.toml``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value (fixed at RTL freeze, run 010)
   * - Standard-cell area after scan
     - 0.939 mm2
   * - Macro area, 10 SRAMs
     - 0.614 mm2
   * - Core
     - 2,186.4 x 1,368.4 um
   * - Die
     - 2,234.4 x 1,398.6 um (1.6:1), 3,125,032 um2
   * - Starting utilization
     - 51.9%

The macro placement follows the data flow. Every per-sample path runs from the sample input through the
estimator and the tracking loop to the NCO, then through the tables to the aggressor sample, into each
channel's delay line, and on to the combiner and the DAC registers. The delay lines and the tables therefore
all face one band, the main band, which holds the aggressor synthesizer, the three echo channels, the
combiner, the register file and the tracking loop. The capture SRAMs face a second band, the estimator band,
which holds the estimator, the input stage and the AHB bridge. The two bands meet only at the west end of
the middle row.

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs, west to east
     - Orientation
     - Place (core coordinates)
   * - North, against the north edge
     - envelope table, DL0, DL1
     - R0, pins down into the main band
     - x = 0 to 1,682.5 um
   * - Middle
     - sine table, code table, DL2
     - MX, pins up into the main band, pin edges within one row of each other
     - x = 609.6 um to the east edge, base y = 415.8 um (DL2) and 430.9 um (tables)
   * - South, against the south edge
     - capture banks 0 to 3
     - MX, pins up into the estimator band
     - x = 459.4 um to the east edge

The sample input pins sit on the west edge beside the estimator band, centred at a fifth of the edge's
height, so that the input stage and its 26 nets stay out of the opening. The estimator band is 277.0 um high (280 um set, rounded down to the row grid) and the main band 655.7 um. The split follows the logic area of a placed
netlist at N = 3: the estimator, input stage and bridge hold about 31% of the standard-cell area, the
rest about 69%. Each macro has a 10 um halo. The southwest corner (400 um of the south row) is left to the
clock, reset and AHB pins. The north edge east of x = 1,780 um (die coordinates) holds no macro and no pin
in revision A, and is the reserve for revision B's DAC pins. The combiner and the DAC registers sit at the
east end of the main band, near both the east-edge pins of revision A and that reserve.

The macros block Metal1 to Metal4, and only Metal5, which is horizontal, passes over them. Nets between the
two bands therefore run through the opening west of the middle row. On the netlist of the first full pass,
about 1,260 nets join the estimator band's units to those of the main band, and about 25 of them are
per-sample (estimator to tracking loop); the rest are register reads, estimator results and host access.
Metal2 and Metal4, the vertical layers, each give 2.08 tracks per um (0.48 um pitch), 4.17 per um
together, and 2.5 per um after the global router's reservations of 65% on Metal2 and 15% on Metal4. The
opening is at least 500 um wide (1,250 tracks after reservations, about one for each crossing net); it is
599.6 um in this plan, 1,499 tracks, of which the crossing nets need about 85%. A net needs a track only
where it crosses the line of the middle row, and global routing of this floorplan shows no overflow
(run 011). No per-sample path between
two units of the main band crosses a macro line.

Global placement holds the estimator's own logic in the estimator band: the registers of the fit engine, the
linear fit, the lag products, the capture, the start and end delay registers, the tracking loop and the register
file's result snapshot, which the fit engine writes, together with the gates of each register's input cone back
to the registers, SRAMs and ports that feed it (about 14,000 cells). The band is the region between the
south row's halo and the middle row's halo, and the hold lasts for global placement only; legalization and the
later stages move these cells locally. Without it the placer split the fit engine across the middle row (run 018:
95 of its 535 registers above DL2, 377 nets across the row east of the opening), and the register file's result
registers, placed in the main band, took the fit engine's results round the west end of the row and back (run 021:
setup -0.574 ns on ``u_regs.res_start_freq_q``). The unit list is ``place.estimator_units`` in
``flow/settings.toml``; the floorplan check holds every register of those units in the band after global
placement.

``scripts/plan.py`` places the rows for N = 3 and N = 4 and stops for other channel counts, which need a new
floorplan. The floorplan check holds the placed design to these rules: capture banks in the south row with
pins up, every delay line and table facing the main band, nothing inside it, the west opening, the north
reserve and the southwest corner. The first full pass used a spine of delay lines at mid-height, which the
data flow crossed on every sample (aggressor south of it, channels 0 and 1 north), and its routed setup
misses all lay on nets routed round the spine (run 010).

Four-channel derivative floorplan
---------------------------------

The derivative ``rengo_ire_ch4`` keeps revision A's data flow, bands, halos, pin edges and port budgets, and
has no revision B, so the north edge keeps no reserve. Its outline was derived by ``scripts/plan.py`` from its
first synthesized netlist (run 032) and fixed in ``flow/levels/rengo_ire_ch4.toml`` before its first routed
run. Its die area is a goal in its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run 032)
   * - Standard-cell area after scan
     - 1.066 mm2
   * - Macro area, 11 SRAMs
     - 0.710 mm2
   * - Core
     - 2,338.1 x 1,462.9 um
   * - Die
     - 2,386.1 x 1,493.1 um (1.598:1), 3,562,656 um2
   * - Starting utilization
     - 51.9%

A fourth delay line does not fit revision A's rows, so the rows are planned again. The north row holds both
tables that the NCO reads every sample and two delay lines, 2,299.3 um of the 2,338.1 um core, so it can't keep
an opening. The middle row holds the envelope table and the other two delay lines and leaves the west opening.
Every delay line and table faces the main band, and the delay lines lie east, near the combiner, while the tables
lie west, near the opening through which the tracking loop's corrections reach the NCO.

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs, west to east
     - Orientation
     - Place (core coordinates)
   * - North, against the north edge
     - sine table, code table, DL0, DL1
     - R0, pins down into the main band
     - x = 0 to 2,299.3 um
   * - Middle
     - envelope table, DL2, DL3
     - MX, pins up into the main band, pin edges within one row of each other
     - x = 655.2 um to the east edge, base y = 415.8 um (DL2, DL3) and 430.9 um (envelope)
   * - South, against the south edge
     - capture banks 0 to 3
     - MX, pins up into the estimator band
     - x = 611.0 um to the east edge

The estimator band is 277.0 um high, as in revision A, since the estimator, input stage and bridge do not
grow with the channel count. The main band takes the rest, 750.2 um. The west opening is 645.2 um wide,
1,613 vertical tracks after the global router's reservations (2.5 per um, as derived for revision A). On the
derivative's placement in run 036, 690 to 753 nets cross each horizontal line through the middle row's height
(the tie cells placed at their loads), so they need at most 47% of those tracks. Revision A's placement in the
same run gives 692 to 766 against its 1,499.

The combiner and the DAC registers sit at the east end of the main band, beside the DAC pins, which are
centred at three quarters of the east edge's height (1,119.8 um). The farthest channel is channel 0, whose
delay line lies in the north row from x = 873.6 to 1,576.4 um (core coordinates). From the centre of its pin
edge to the combiner at the east end of the main band is about 1,000 um along x and 340 um along y, so 1,340
um of wire. With the fitted wire model at the slow corner (0.44 ohm/um and 0.17 fF/um on Metal3 and Metal4)
that is 0.59 kohm and 0.23 pF, about 0.8 ns when buffered every 400 um with ``sg13g2_buf_4``. The channel
registers its output, so this wire has a whole 7.143 ns cycle, after the read register at the delay line's
pins. In run 032's placement the channel output registers lie within 250 um of the combiner, and the worst
channel-to-combiner path has +3.80 ns of setup slack at the slow corner with ideal clocks.

The floorplan check holds the derivative to the same rules as revision A, except the north reserve.

Power grid
----------

Metal1 follow-pin rails carry the cells' supply. TopMetal1 stripes run vertically over the whole core
and are the block's supply pins. Metal5 stripes run horizontally over each SRAM and cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Metal5 is not used for core stripes, because they block
the rails' stacked vias to TopMetal1. TopMetal2 is left to the top. Static IR drop is judged at the
slow corner with feed points where the top's TopMetal2 straps would cross the TopMetal1 stripes, every
150 um (integration notes, section Power). The drops of the block and of the top's grid add, so the block
takes half of the 3% limit, 1.5% (16 mV at 1.08 V) per rail, and the top the other half.

The free sites of the rows hold decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``), with plain fill
only in the gaps too narrow for them, so that the switching current of the clock tree and the SRAMs draws on
local charge between the rails as well as on the grid. On run 029's layout they take 92% of the free row width.
They are placed with the fill before detailed routing and again after each later change. Sign-off's DRC passed
on run 029's routed layout refilled this way after routing (862 rules, no marker, run 034), so they don't
break the Metal1 spacing rules. In release 1.3 (run 043) they take 92.9% of the filled row width in revision A
(78,074 ``sg13g2_decap_8`` and 13,420 ``sg13g2_decap_4``) and 93.3% in the derivative, and sign-off's DRC passes
at every level.

Clock structure
---------------

Both clocks enter at the southwest corner. The target is an insertion delay of 3.0 ns or less and a
skew of 0.6 ns or less per domain at the slow corner. The farthest ``clk_smp`` sinks (northeast rows) lie about 3.56 mm
of wire from the entry. No vertical layer crosses an SRAM, so a single balanced tree joins sinks of both bands
only by wires round the west end of the middle row (runs 012 and 013: two such nets added about 1.2 ns).
``clk_smp`` therefore has a trunk built by the flow: a root buffer beside the port, buffers up the west opening,
and one tap for each logic band at the band's middle height in the opening. The tree builder then builds one
balanced tree below each tap, with leaf clusters of at most 8 (the kit's fanout limit), and one for each gated
branch. A leaf net whose register sinks spread wider than 200 um along either axis gets a buffer for each
group of sinks away from its driver (run 023: the builder joined capture read registers 940 um apart, whose
clock pins then missed the slew bound). The flow then delays each band's tree and each gated branch to the
latest one's mean arrival. Each channel's
clock gate sits in its channel's part of the main band, and the gate cell drives a buffer. Clock nets take no non-default
rule, because the detailed router breaks the wires of such nets that it did not route in the same session
(run 008). Clock-pin slew is repaired at global route, and the post-route stage leaves every clock wire as
routed, so the tree that the checks read is the tree that was built. ``hclk`` stays in the
southwest. Registers on port paths must lie within 300 ps of the mean arrival, so the input registers
near the entry are balanced to the tree.

The derivative's tree is laid out again by the same steps from its own floorplan. The root buffer sits beside
the port, trunk buffers every 300 um carry the main band's branch up the west opening to its driver at
y = 990 um, and the estimator band's driver sits at y = 325 um, both at x = 174 um. The four channel clock
gates of the main band hang from a feeder at their centre, about 1.2 mm east of the opening, and each drives a
tree of up to five levels. The stage delays every branch to the latest one's mean arrival. In run 043 the
derivative's clk_smp tree read 2.253 ns of insertion delay and 0.508 ns of skew (``make check-clock-tree`` on
sign-off's parasitics), against revision A's 2.068 ns and 0.443 ns in the same run (run 037: 2.321 and 0.555 ns,
against 2.134 and 0.512 ns). On the global-route parasitics of run 036, the estimator
band's free registers took 0.35 ns from the port to their band's driver, 0.77 ns in five balancing delay cells
and 1.0 ns from the tap through five tree levels, 2.12 ns in all at the slow corner. Run 037 also showed that
the builder can hang a register on a branch net far from its driver; such groups now get a buffer of their own
(run 040), and the derivative's worst clock-pin slew went from 184.3 ps to 123.1 ps at the typical corner (run
043).

Scan
----

Full scan uses eight chains stitched by location after global placement: chains 0 to 6 in ``clk_smp``
and chain 7 in ``hclk``, so no chain mixes clocks and no lockup latch is needed. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with ``scan_out`` tied low and are listed as
inserted in the sign-off configuration.
