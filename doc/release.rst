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
Figures marked (to be filled from the final run) are not measured yet, and nothing in this note stands
for them.

Delivery
--------

``make views`` writes each revision's views into ``build/rengo_ire/views/A/`` and
``build/rengo_ire/views/B/``: GDS, abstract, timing models at three corners, netlist, parasitics at
three corners, constraints of both modes and the pin order. The integration notes describe them.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Run that built the views
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Commit
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Sign-off verdict
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Equivalence with revision A
     -
     - (to be filled from the final run)

Results
-------

The targets are the specification's. Every figure comes from the final run's sign-off at the slow corner
with 5% OCV unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision A
     - Revision B
   * - ``clk_smp`` setup, routed
     - WNS >= 0
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - ``hclk`` setup, routed
     - WNS >= 0
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Hold, func and shift, every corner
     - >= 0
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Clock insertion delay, ``clk_smp`` and ``hclk``
     - <= 3.0 ns
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Clock skew, ``clk_smp`` and ``hclk``
     - <= 0.6 ns
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Sample input budget, func
     - [0, 2.5] ns (B: [0, 3.2] ns)
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - DAC output budget, func
     - [0, 2.9] ns (B: [0, 3.6] ns)
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Static IR drop per rail
     - <= 3%
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - DRC, LVS, antennas
     - clean
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Throughput, bench workload
     - 1 sample per cycle
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Loop latency, bench workload
     - <= 26 cycles
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Instances added or moved by the ECO
     - <= 4%
     -
     - (to be filled from the final run)

Signed off and open
-------------------

Only a ``SIGNOFF PASS`` of the final run counts as signed off, together with the project's own checks
(clock tree, scan shift, four-state reset, floorplan and their bad-input cases). The final run's verdict
for each revision, and every item that it leaves in ``signoff/pending`` with its figure and cause, are
listed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``signoff run``
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - ``make check-clock-tree``, ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-cases``
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Pin order, abstract and timing models against the database (``make views``)
     - (to be filled from the final run)
     - (to be filled from the final run)
   * - Open items in ``signoff/pending``
     - (to be filled from the final run)
     - (to be filled from the final run)

Known weaknesses
----------------

These hold for the views as they are built, whatever the final figures are.

* The abstract has no antenna figures. Nets that cross the block's edge must get diodes at your level
  (integration notes, section Views).
* The timing models list ``VDD`` and ``VSS`` as plain inputs, without supply pin groups.
* The constraint files source the sign-off environment's clock-arrival helper, so outside it the timing
  models and the budget tables of the integration notes stand in for them.
* The post-route repair stage adds, buffers and resizes no clock cell and removes no clock wire, but the
  detailed router may still move clock wires next to the nets that it routes again: 14 of 1,383 clock nets
  in run 016. The stage counts them in ``reports/7_clock_wires.txt``.
* The bridge's returned view of ``hresetn`` rests on the design, since RTL simulation cannot show the
  synchronizer race that it prevents.
* The clock latencies in the integration notes come from the flow's own extraction with an ideal edge at
  the clock pins. Sign-off's clock tree figures use its own parasitics and an ``sg13g2_buf_4`` at the
  clock port, and read about 0.19 ns later at the slow corner in run 010.
