Release 1.1
===========

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, in IHP SG13G2. It estimates
each chirp of a victim radar from its down-converted samples at 140 MS/s, synthesizes an FMCW or PMCW
aggressor that a tracking loop holds at a programmed offset from the victim, adds three delayed,
Doppler-rotated and gain-scaled echoes, and puts the sum out on a 32-bit DAC bus at one complex sample per
cycle. A host reaches the registers and tables over AHB-Lite. The block is flat, with 10 SRAMs, on a die
of 2,234.4 x 1,398.6 um.

Release 1.1 delivers revision A and revision B. Revision B moves the DAC bus to the east half of the north
edge and tightens the sample input and DAC output budgets, as an ECO on revision A's routed database.
**Neither revision is signed off**: both sign-off verdicts are SIGNOFF FAIL, with setup at the slow corner and
slew and capacitance open, and clock-pin slew 1.1 ps over its bound at two pins. The release goes out from run
023's database, which replaces release 1.0's (run 016): it meets the clock insertion and skew targets that run
016 missed, and has fewer misses in every other open class. Every open item is listed below and in
``signoff/pending``.

Delivery
--------

``make views`` writes each revision's views into ``build/rengo_ire/views/A/`` and
``build/rengo_ire/views/B/``: GDS, abstract, timing models at three corners, netlist, parasitics at
three corners, constraints of both modes and the pin order. The integration notes describe them, and their
generated tables come from run 023's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Run that built the database and the views
     - run 023, the clean build (empty build folder)
     - run 023, by ECO on revision A's database
   * - Commit
     - 68d9fab to GDS, f2a6c96 for the views and sign-off (no stage input changed between them); the release
       commit, tagged ``release-1.1``, has the same stage scripts, constraints, RTL and sign-off configuration
     - f2a6c96
   * - Sign-off verdict
     - SIGNOFF FAIL, 26 checks passed
     - SIGNOFF FAIL, 27 checks passed
   * - Equivalence with revision A
     -
     - pass, against revision A's synthesized netlist

Results
-------

The targets are the specification's. Every figure comes from run 023's sign-off at the slow corner with 5%
OCV unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision A
     - Revision B
   * - ``clk_smp`` setup, routed, func
     - WNS >= 0
     - -0.452 ns, 89 endpoints, TNS -10.5 ns (slow); +2.365 (typical); +3.202 (fast)
     - -0.452 (slow); +2.365 (typical); +2.742 (fast)
   * - Setup, shift
     - WNS >= 0
     - +4.645, +5.594, +6.066 ns (slow, typical, fast)
     - the same
   * - ``hclk`` setup, routed
     - WNS >= 0
     - +2.960 ns (flow extraction)
     - unchanged
   * - Hold, func and shift, every corner
     - >= 0
     - +0.408, +0.222, +0.109 ns (slow, typical, fast), TNS 0
     - +0.408, +0.222, +0.108 ns
   * - Clock insertion delay, ``clk_smp`` and ``hclk``
     - <= 3.0 ns
     - ``clk_smp`` 1.960 ns, ``hclk`` 0.473 ns (``make check-clock-tree`` on sign-off's parasitics)
     - unchanged: no clock net changed by the ECO
   * - Clock skew, ``clk_smp`` and ``hclk``
     - <= 0.6 ns
     - ``clk_smp`` 0.334 ns, ``hclk`` 0.008 ns
     - unchanged
   * - Sample input budget, func
     - [0, 2.5] ns (B: [0, 3.2] ns)
     - met; no port path among the setup misses
     - met: +2.16 ns setup at slow, +0.26 ns hold at fast (the ECO's timing)
   * - DAC output budget, func
     - [0, 2.9] ns (B: [0, 3.6] ns)
     - met; no port path among the setup misses
     - met: +2.00 ns setup at slow, +0.22 ns hold at fast (the ECO's timing)
   * - Static IR drop per rail
     - <= 3% (the block's share 1.5%)
     - 0.11% (1.19 mV)
     - 0.11%
   * - DRC, LVS, routing, antennas
     - clean
     - pass
     - pass
   * - Slew and capacitance limits
     - none over
     - 2 slew pins at slow; capacitance over at one SRAM output (70.7 fF against 64) and, in shift, one fanout
       buffer (355.9 fF against 300)
     - the same
   * - Clock-pin slew
     - <= 150 ps at the typical corner
     - 151.1 ps on 2 of 6,107 pins
     - the same
   * - Power, bench workload
     - reported
     - 69.6 mW
     - 69.7 mW
   * - Throughput, bench workload
     - 1 sample per cycle
     - 1.0000
     - 1.0000, on revision B's netlist
   * - Loop latency, bench workload
     - <= 26 cycles
     - 24 cycles
     - 24 cycles
   * - Instances added or moved by the ECO
     - <= 4%
     -
     - 33 added, none moved; 66 nets rerouted, no clock net (frozen: 0 changes to the clock tree, placement,
       pins, outline and logic)

Signed off and open
-------------------

Only a ``SIGNOFF PASS`` counts as signed off, together with the project's own checks (clock tree, scan shift,
four-state reset, floorplan and their bad-input cases). Neither revision has it.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``signoff run``
     - SIGNOFF FAIL: open slack and electrical; failed clocks (clock-pin slew, not yet in that run's pending list)
     - SIGNOFF FAIL: the same items; frozen and the 4% goal pass
   * - ``make check-clock-tree``, ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-cases``
     - all pass: ``clk_smp`` 1.960 ns insertion and 0.334 ns skew, ``hclk`` 0.473 ns and 0.008 ns; 8 of 8 scan
       chains shift in order
     - check-revb-latency (largest sink change 0.9 ps against 5 ps), check-revb-port-flops, check-revb-pins,
       check-revb-clock-tree and check-revb-cases pass
   * - Pin order, abstract and timing models against the database (``make views``)
     - pass (167 signal pins, 0 differences)
     - pass (the same)
   * - Open items in ``signoff/pending``
     - slack, electrical, clocks
     - the same three, as revision A's

Known weaknesses
----------------

The first four come from run 023 and the trials after it; the rest hold for the views as they are built.

* Setup at the slow corner misses on the register read multiplexer, whose single-drive gates drive nets
  between the two logic bands, and on the synchronous reset's fanout to the NCO, a buffer tree that runs from
  the southwest corner up to the north row and back (6.8 ns of data path). Global route read -0.023 ns, and
  the detailed route lost 0.63 ns on these nets. Buffers beside the slow drivers after routing (run 024) took
  the worst slack to -0.414 ns but not the total; the reset path needs a buffer tree built from the
  synchronizer, or a registered copy of the reset in each unit.
* The capture banks' read registers share a clock leaf net that spans 940 um, which gives the two clock pins
  over the slew bound. A buffer added after routing (run 025) cleared them but raised the skew by 0.125 ns.
  A buffer for each far group of sinks at the clock-tree stage (run 026, a development build after this
  release, now in the flow) cleared them with skew at 0.488 ns, and left setup at -0.401 ns on 14 endpoints.
* The post-route stage reads electrical misses on the routed wires before it routes the nets that it
  changes, so a rerouted net can come out over a limit: two slew pins and one SRAM output remain. A second
  round on the final wires (run 025) cleared them but broke setup on the register file's write paths,
  because its fanout repair came after setup repair.
* Global placement holds the estimator's logic in the estimator band; the floorplan check reads the held
  registers after global placement only, not in the final layout (design review row 24).

* The abstract has no antenna figures. Nets that cross the block's edge must get diodes at your level
  (integration notes, section Views).
* The timing models list ``VDD`` and ``VSS`` as plain inputs, without supply pin groups.
* The constraint files source the sign-off environment's clock-arrival helper, so outside it the timing
  models and the budget tables of the integration notes stand in for them.
* The post-route repair stage adds, buffers and resizes no clock cell and no register, and routes a clock
  net again only when one of its cells changed (none in run 023), but the detailed router may still move
  clock wires next to the nets that it routes again: 10 of 1,124 clock nets in run 023, all left connected
  (sign-off's routing and LVS checks). The stage counts them in ``reports/7_clock_wires.txt``.
* The bridge's returned view of ``hresetn`` is tested in RTL simulation only, under the synchronizer's
  simulation-only model of one or two destination cycles at random (bench ``test=reset_ahb_release``, seen to
  fail with the returned view bypassed); zero-delay simulation without that model cannot show the race.
* The clock latencies in the integration notes come from the flow's own extraction with an ideal edge at
  the clock pins. Sign-off's clock tree figures use its own parasitics and an ``sg13g2_buf_4`` at the
  clock port, and read about 0.19 ns later at the slow corner in run 010; in run 023 the flow read 2.058 ns and sign-off's
  parasitics 1.960 ns for the insertion delay of ``clk_smp``.
