Release 1.0
===========

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, in IHP SG13G2. It estimates
each chirp of a victim radar from its down-converted samples at 140 MS/s, synthesizes an FMCW or PMCW
aggressor that a tracking loop holds at a programmed offset from the victim, adds three delayed,
Doppler-rotated and gain-scaled echoes, and puts the sum out on a 32-bit DAC bus at one complex sample per
cycle. A host reaches the registers and tables over AHB-Lite. The block is flat, with 10 SRAMs, on a die
of 2,234.4 x 1,398.6 um.

Release 1.0 delivers revision A and revision B. Revision B moves the DAC bus to the east half of the north
edge and tightens the sample input and DAC output budgets, as an ECO on revision A's routed database.
**Neither revision is signed off**: both sign-off verdicts are SIGNOFF FAIL, with setup at the slow corner,
slew and capacitance, and clock-pin slew open, and the clock insertion and skew targets of ``clk_smp``
missed. The release goes out from run 016's database, the best so far that passes routing, DRC and LVS in both
revisions (run 021 meets the clock targets but has an open clock net and covers revision A only), with every
open item listed below and in ``signoff/pending``.

Delivery
--------

``make views`` writes each revision's views into ``build/rengo_ire/views/A/`` and
``build/rengo_ire/views/B/``: GDS, abstract, timing models at three corners, netlist, parasitics at
three corners, constraints of both modes and the pin order. The integration notes describe them, and their
generated tables come from run 016's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Run that built the database and the views
     - run 016, the clean build (empty build folder)
     - run 016, by ECO on revision A's database
   * - Commit
     - 15b40b0 to GDS, aadbe6a for the views and sign-off (no stage input changed between them); the release
       commit, tagged ``release-1.0``, has the same stage scripts, constraints, RTL and sign-off configuration
     - aadbe6a
   * - Sign-off verdict
     - SIGNOFF FAIL, 25 checks passed
     - SIGNOFF FAIL, 26 checks passed
   * - Equivalence with revision A
     -
     - pass, against revision A's synthesized netlist

Results
-------

The targets are the specification's. Every figure comes from run 016's sign-off at the slow corner with 5%
OCV unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision A
     - Revision B
   * - ``clk_smp`` setup, routed, func
     - WNS >= 0
     - -0.530 ns, 54 endpoints, TNS -10.34 ns (slow); +1.920 (typical); +3.220 (fast)
     - -0.530 (slow); +1.920 (typical); +2.753 (fast)
   * - Setup, shift
     - WNS >= 0
     - +3.803, +5.001, +5.667 ns (slow, typical, fast)
     - the same
   * - ``hclk`` setup, routed
     - WNS >= 0
     - +2.950 ns (flow extraction)
     - unchanged
   * - Hold, func and shift, every corner
     - >= 0
     - +0.384, +0.209, +0.096 ns (slow, typical, fast), TNS 0
     - the same
   * - Clock insertion delay, ``clk_smp`` and ``hclk``
     - <= 3.0 ns
     - ``clk_smp`` 3.656 ns, missed; ``hclk`` met (0.514 ns, flow extraction). ``make check-clock-tree`` on
       sign-off's parasitics
     - unchanged: largest sink change 1.1 ps (``check-revb-latency``, tolerance 5 ps)
   * - Clock skew, ``clk_smp`` and ``hclk``
     - <= 0.6 ns
     - ``clk_smp`` 1.397 ns, missed; ``hclk`` met (0.010 ns)
     - unchanged
   * - Sample input budget, func
     - [0, 2.5] ns (B: [0, 3.2] ns)
     - met; no port path among the setup misses
     - met: +2.14 ns setup at slow, +0.20 ns hold at fast (the ECO's timing)
   * - DAC output budget, func
     - [0, 2.9] ns (B: [0, 3.6] ns)
     - met; no port path among the setup misses
     - met: +1.97 ns setup at slow, +0.21 ns hold at fast (the ECO's timing)
   * - Static IR drop per rail
     - <= 3% (the block's share 1.5%)
     - 0.19% (2.0 mV)
     - pass
   * - DRC, LVS, antennas
     - clean
     - DRC and LVS pass; no antenna miss (the check failed in run 016 only on a stale pending row, and passes
       on run 016's databases with the current list)
     - the same
   * - Slew and capacitance limits
     - none over
     - 33 slew and 54 capacitance pins over at slow
     - the same
   * - Clock-pin slew
     - <= 150 ps at the typical corner
     - 664.4 ps on 3 of 6,107 pins
     - the same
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
     - 33 added, 0 moved, 0 resized, 0 removed; 66 nets rerouted, no clock net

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
     - SIGNOFF FAIL: open slack and electrical; failed clocks (clock-pin slew) and antenna (stale pending row)
     - SIGNOFF FAIL: the same items; frozen and the 4% goal pass
   * - ``make check-clock-tree``, ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-cases``
     - check-clock-tree fails (``clk_smp`` 3.656 ns, 1.397 ns); the others pass
     - check-revb-latency, check-revb-port-flops, check-revb-pins and check-revb-cases pass;
       check-revb-clock-tree fails on revision A's tree
   * - Pin order, abstract and timing models against the database (``make views``)
     - pass (167 signal pins, 0 differences; the check run again on run 016's views at commit c356652)
     - pass (the same)
   * - Open items in ``signoff/pending``
     - slack, electrical, clocks, clock tree targets
     - the same four, as revision A's

Known weaknesses
----------------

The first four come from the runs after the release database; the rest hold for the views as they are built.

* Setup at the slow corner misses on the fit engine, whose registers the placer splits across the middle row
  of SRAMs (95 of 535 above DL2), with 377 signal nets joining cells on both sides of that row east of the
  west opening against two 20 um gaps (run 018). No vertical layer crosses an SRAM, so those nets are routed
  round the row. Closing it needs the estimator's logic kept to one side, or vertical channels through the
  row sized to those nets. A development build that holds the estimator's logic in its band for global
  placement, with a clock tree for each band (run 021), met the clock targets (1.908 ns, 0.296 ns) and left
  setup at -0.574 ns on 25 endpoints, on a register-file path; it is not in this release.
* The ``clk_smp`` tree joins the two logic bands across the middle row, which decides its insertion delay and
  skew. A tree with a trunk through the west opening and one tap for each band met both targets with room on
  global-route parasitics (run 017) but did not pass the global-route stage on this placement (run 018).
* The post-route stage leaves 33 slew and 54 capacitance misses. Sizing their drivers on the extracted wires
  cleared most of them but moved resized registers off their kept clock wires (run 019); a version that
  buffers registers instead stopped on a router fault (GRT-0183) on a fit-engine net across DL2 (run 020).
* The global-route stage gives its congestion report's name inside braces, so the name is not substituted,
  and a stage whose incremental route finds overflow stops on it (ODB-0269) instead of writing the report.

* The abstract has no antenna figures. Nets that cross the block's edge must get diodes at your level
  (integration notes, section Views).
* The timing models list ``VDD`` and ``VSS`` as plain inputs, without supply pin groups.
* The constraint files source the sign-off environment's clock-arrival helper, so outside it the timing
  models and the budget tables of the integration notes stand in for them.
* The post-route repair stage adds, buffers and resizes no clock cell and removes no clock wire, but the
  detailed router may still move clock wires next to the nets that it routes again: 14 of 1,383 clock nets
  in run 016. The stage counts them in ``reports/7_clock_wires.txt``.
* The bridge's returned view of ``hresetn`` is tested in RTL simulation only, under the synchronizer's
  simulation-only model of one or two destination cycles at random (bench ``test=reset_ahb_release``, seen to
  fail with the returned view bypassed); zero-delay simulation without that model cannot show the race.
* The clock latencies in the integration notes come from the flow's own extraction with an ideal edge at
  the clock pins. Sign-off's clock tree figures use its own parasitics and an ``sg13g2_buf_4`` at the
  clock port, and read about 0.19 ns later at the slow corner in run 010.
