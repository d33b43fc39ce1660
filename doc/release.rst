Releases
========

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, in IHP SG13G2. It estimates
each chirp of a victim radar from its down-converted samples at 140 MS/s, synthesizes an FMCW or PMCW
aggressor that a tracking loop holds at a programmed offset from the victim, adds delayed, Doppler-rotated
and gain-scaled echoes, and puts the sum out on a 32-bit DAC bus at one complex sample per cycle. A host
reaches the registers and tables over AHB-Lite. Each release is named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Levels
     - Verdict
   * - 1.4
     - 2def496 (layouts of 8288676, the same stage inputs)
     - 044, from a clean checkout, with the sign-offs run by level
     - revisions A and B, four-channel derivative
     - SIGNOFF PASS for all three (section Release 1.4)
   * - 1.3
     - 6d93255
     - 043, one ``make signoff`` from a clean checkout
     - revisions A and B, four-channel derivative
     - SIGNOFF PASS for all three (section Release 1.3)
   * - 1.3 candidate, not declared
     - aff609d (stage inputs), 6bc574f (sign-off configuration)
     - 037, one ``make signoff`` from a clean checkout
     - revisions A and B, four-channel derivative
     - SIGNOFF FAIL for all three
   * - 1.2
     - 94de2b5
     - 029
     - revisions A and B
     - SIGNOFF PASS for both
   * - 1.1
     - e870093
     - 023
     - revisions A and B
     - not signed off
   * - 1.0
     - 6c72813
     - 016
     - revisions A and B
     - not signed off

Release 1.4
-----------

Release 1.4 delivers the same three levels as release 1.3 with one change to the RTL. An ``ARM`` written in
the same ``APPLY`` write as ``COMMIT`` was dropped by release 1.3, and it now stays pending for the next
chirp start, as the interface document's section Shadow registers and apply gives. A host that commits a
set and arms the next one in one write (0x3) therefore gets the second apply at the next ``smp_sync``
without a second write. Every level was laid out again from the RTL with release 1.3's flow, and revision B
is again the ECO on revision A's routed database. **All three levels are signed off**, every project check
passes and ``signoff/pending`` is empty.

=============== ==================================================================================
Level           Run 044 sign-off
=============== ==================================================================================
rengo_ire       SIGNOFF PASS, 29 passed
rengo_ire_revb  SIGNOFF PASS, 30 passed
rengo_ire_ch4   SIGNOFF PASS, 29 passed
=============== ==================================================================================

=================================== ============================ ============================ ============================
Figure (sign-off, run 044)          Revision A                   Revision B                   Derivative
=================================== ============================ ============================ ============================
func setup, slow / typ / fast (ns)  +0.059 / +2.674 / +3.171     +0.059 / +2.368 / +2.762     +0.094 / +2.753 / +3.196
Hold, slow / typ / fast (ns)        +0.393 / +0.212 / +0.101     +0.402 / +0.218 / +0.101     +0.384 / +0.221 / +0.104
clk_smp insertion / skew (ns)       2.019 / 0.444                same tree                    2.305 / 0.538
hclk insertion / skew (ns)          0.479 / 0.015                same tree                    0.490 / 0.009
Clock-pin slew, typical             60.2 ps                      60.2 ps                      68.4 ps
Electrical, antennas, DRC, LVS      0 over; 0; pass; pass        0 over; 0; pass; pass        0 over; 0; pass; pass
IR drop (worst rail)                0.229%                       0.229%                       0.149%
Power, bench workload               69.7 mW                      69.7 mW                      78.1 mW
=================================== ============================ ============================ ============================

Shift-mode setup is over +4.5 ns at every level and corner. The run record (run 044) gives the rest: how
the run was made, TNS, the worst paths and what it did not measure. Revision A's RTL check proves 6,290 of
its 6,291 register next states and leaves one (``u_loop.product_f_q[23]``) to random simulation, which
found no difference; the derivative's is a full proof.

What changed since release 1.3:

* RTL: the ``APPLY`` arm register takes a written ``ARM`` before ``COMMIT`` and a taken arm, and the
  bridge's comment on the request toggle gives why its clear in reset is safe.
* Reference model: the same ``APPLY`` priority, and ``L_FIT`` reads 153. Both vector sets are unchanged.
* Bench: an ``ARM`` and ``COMMIT`` test at the end of ``test=host`` (``+test=commit_arm`` alone), which fails
  on release 1.3's register file.
* Documents: the ``PMCW`` edge, ``L_FIT`` of 153, the request toggle's clear in reset, one power-up reset
  length, writes of 0 to ``ARM`` and ``COMMIT``, and the edges at which ``SYN_EN`` and ``EST_EN`` act. The
  integration notes' generated tables come from run 044's views.

Release 1.3
-----------

Release 1.3 delivers revisions A and B again, with revision A's flow changed, and the four-channel
derivative ``rengo_ire_ch4`` (four echo channels, 11 SRAMs, die 2,386.08 x 1,493.10 um). Its release run, run
043, was one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 6d93255 with an empty build
folder: it built all three levels to GDS and views, ran the three sign-offs one after the other and each
level's own checks, and exited 0 after 4 h 39 min 8 s. **All three levels are signed off**, and
``signoff/pending`` is empty. The commits after 6d93255 change no stage input (run records, documents, the
recorded figures and the CI script).

=============== ==================================================================================
Level           Run 043 sign-off
=============== ==================================================================================
rengo_ire       SIGNOFF PASS, 29 passed
rengo_ire_revb  SIGNOFF PASS, 30 passed (frozen and the 4% goal among them)
rengo_ire_ch4   SIGNOFF PASS, 29 passed
=============== ==================================================================================

Project checks, all passing: check-clock-tree, check-scan, check-reset, check-floorplan and check-cases at
revision A and the derivative, and check-revb-latency (largest clock change 0.9 ps at slow against 5 ps),
check-revb-port-flops, check-revb-pins, check-revb-clock-tree and check-revb-cases at revision B.

=================================== ============================ ============================ ============================
Figure (sign-off, run 043)          Revision A                   Revision B                   Derivative
=================================== ============================ ============================ ============================
func setup, slow / typ / fast (ns)  +0.094 / +2.663 / +3.244     +0.094 / +2.528 / +2.785     +0.022 / +2.764 / +3.289
Hold, slow / typ / fast (ns)        +0.378 / +0.206 / +0.101     the same as A                +0.378 / +0.210 / +0.084
clk_smp insertion / skew (ns)       2.068 / 0.443                same tree                    2.253 / 0.508
hclk insertion / skew (ns)          0.486 / 0.017                same tree                    0.483 / 0.012
Clock-pin slew, typical             67.8 ps                      67.8 ps                      123.1 ps
Electrical, antennas, DRC, LVS      0 over; 0; pass; pass        0 over; 0; pass; pass        0 over; 0; pass; pass
IR drop (worst rail)                0.159%                       0.159%                       0.137%
Power, bench workload               69.4 mW                      69.5 mW                      78.0 mW
=================================== ============================ ============================ ============================

Shift-mode setup is over +4.4 ns at every level and corner. The run record (run 043) gives the rest: TNS,
the worst paths, the read-register distances and the decoupling fill.

What changed since release 1.2:

* The derivative: its level, configuration with the locked limits and its die-area goal, design description
  with ``IRE_ECHO_CHANNELS=4``, its vector set from the model at four channels, its outline and macro rows
  (specification, section Four-channel derivative floorplan), and its views.
* Levels: ``LEVEL`` selects each product's description, settings, build and sign-off folders and feed
  points, and ``make signoff`` builds every level.
* Revision A's flow: read registers at their SRAM pins (capture bank 3's worst read path from +0.068 ns to
  +1.129 ns; median distance from 940 um to 12 um), tie cells at their loads, decoupling cells in the fill
  (about 93% of the filled row width), array multipliers (the RTL check is now a full proof of every register
  next state and output), single-size slow drivers buffered at global route.
* The post-route stage extracts its own reroute and mends the slew, capacitance and hold misses that the
  reroute made, in up to three rounds (runs 038 and 041); the clock tree stage buffers register groups far
  from their clock net's driver (run 040); revision B's ECO routes its changed nets with three times the
  minimum spacing on Metal4 and Metal5 (run 042), which took its clock change against revision A from 5.0 ps
  (run 037) to 0.9 ps.
* Views: antenna figures on the abstract's pins and supply pin groups in the timing models, each checked
  against the database. The integration notes' generated tables come from run 043's views.

Run 037, the first release run of this release, signed off none of the three levels (electrical at every
level, the derivative's clock-pin slew, revision B's latency check); the fixes above are the answer to it.

Release 1.2
-----------

Release 1.2 delivers revision A and revision B at three echo channels, with 10 SRAMs, on a die of 2,234.4 x
1,398.6 um. Revision B moves the DAC bus to the east half of the north edge and tightens the sample input and
DAC output budgets, as an ECO on revision A's routed database. **Both revisions are signed off**: both
sign-off verdicts are SIGNOFF PASS (revision A 29 checks, revision B 30, frozen and the 4% goal among them),
and the project's own checks pass. ``signoff/pending`` is empty. One ``make gds power-sources THREADS=8`` in a
fresh clone of the release commit (run 031, 51 min 50 s) rebuilt the final DEF and netlist byte for byte as
run 029's. The RTL check proved every output and 6,151 of the 6,291 register next states of release 1.2's
netlist; the other 140 compare points, product bits of its Booth multipliers, rested on 64 random
simulations of 20,000 cycles each, which found no difference.

Delivery
~~~~~~~~

``make views`` writes each revision's views into ``build/rengo_ire/views/A/`` and
``build/rengo_ire/views/B/``: GDS, abstract, timing models at three corners, netlist, parasitics at
three corners, constraints of both modes and the pin order. The integration notes describe them, and their
generated tables come from run 029's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Run that built the database and the views
     - run 029, the clean build (empty build folder)
     - run 029, by ECO on revision A's database
   * - Commit
     - 47ef92f's stage inputs (the folder was built in three runs of make as the post-route stage changed;
       every stage is the one that this commit's flow builds from an empty folder), f04f2b1 for the views and
       sign-off (no stage input changed); the release commit, 94de2b5, has the same stage
       scripts, constraints, RTL and sign-off configuration
     - f04f2b1
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - Equivalence with revision A
     -
     - pass, against revision A's synthesized netlist

Results
~~~~~~~

The targets are the specification's. Every figure comes from run 029's sign-off with 5% OCV unless the row
says otherwise. Setup and hold totals (TNS) are 0 in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision A
     - Revision B
   * - ``clk_smp`` setup, routed, func
     - WNS >= 0
     - +0.068 ns (slow); +2.580 (typical); +3.540 (fast)
     - +0.068 / +2.580 / +3.050 ns
   * - Setup, shift
     - WNS >= 0
     - +4.759, +5.599, +6.071 ns (slow, typical, fast)
     - same
   * - ``hclk`` setup, routed
     - WNS >= 0
     - +3.304 ns (flow extraction)
     - unchanged
   * - Hold, func and shift, every corner
     - >= 0
     - +0.390, +0.229, +0.109 ns (slow, typical, fast)
     - +0.390 / +0.229 / +0.109 ns
   * - Clock insertion delay, ``clk_smp`` and ``hclk``
     - <= 3.0 ns
     - ``clk_smp`` 2.066 ns, ``hclk`` 0.490 ns (``make check-clock-tree`` on sign-off's parasitics)
     - unchanged: no clock net changed by the ECO
   * - Clock skew, ``clk_smp`` and ``hclk``
     - <= 0.6 ns
     - ``clk_smp`` 0.449 ns, ``hclk`` 0.013 ns
     - unchanged
   * - Clock-pin slew
     - <= 150 ps at the typical corner
     - 69.9 ps worst, 0 of 6,107 pins over
     - same, 0 over (same tree)
   * - Sample input budget, func
     - [0, 2.5] ns (B: [0, 3.2] ns)
     - met (sign-off's slack and clock items pass)
     - met: +2.09 ns setup at slow, +0.26 ns hold at fast (the ECO's timing)
   * - DAC output budget, func
     - [0, 2.9] ns (B: [0, 3.6] ns)
     - met
     - met: +2.20 ns setup at slow, +0.23 ns hold at fast (the ECO's timing)
   * - Static IR drop per rail
     - <= 3% (the block's share 1.5%)
     - 0.116% VDD (1.25 mV), 0.089% VSS
     - 0.116% VDD, 0.089% VSS
   * - DRC, LVS, routing, antennas
     - clean
     - pass
     - pass (DRC 1,894 s; 0 of 71,109 nets open)
   * - Slew, capacitance and fanout limits
     - none over
     - 0 pins over; worst slew 2.41 ns of 2.507, worst SRAM output 61.9 fF of 64
     - 0 pins over (the same worst pins)
   * - Power, bench workload
     - reported
     - 70.4 mW
     - 70.4 mW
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
     - 33 added, none moved; 66 nets rerouted, no clock net (frozen: pass: 0 changes to the clock tree, placement, pins, outline and logic; 0.047% of instances changed)

Signed off and open
~~~~~~~~~~~~~~~~~~~

Only a ``SIGNOFF PASS`` counts as signed off, together with the project's own checks (clock tree, scan shift,
four-state reset, floorplan and their bad-input cases).

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``make check-clock-tree``, ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-cases``
     - all pass: ``clk_smp`` 2.066 ns insertion and 0.449 ns skew, ``hclk`` 0.490 ns and 0.013 ns; 8 of 8 scan
       chains shift in order; outputs known for 200 cycles after reset
     - check-revb-latency (largest sink change 0.6 ps against 5 ps), check-revb-port-flops, check-revb-pins,
       check-revb-clock-tree and check-revb-cases pass
   * - Pin order, abstract and timing models against the database (``make views``)
     - pass (167 signal pins, 0 differences)
     - pass (the same)
   * - Open items in ``signoff/pending``
     - none
     - none

Known weaknesses
~~~~~~~~~~~~~~~~

The first four come from run 029 and the runs before it; the rest hold for the views as they are built.

* Margins are thin where the flow stopped: setup +0.068 ns at the slow corner (the capture bank 3 read
  path, through the buffer that the post-route stage put at the SRAM output), hold +0.109 ns at the fast
  corner, the worst SRAM output at 61.9 fF of 64 and the worst slew at 2.41 ns of 2.507 ns.
* Placement and global-route estimates read long nets low: after routing, nets over 300 um had a median of
  1.05 to 1.14 times, and a tenth over 1.3 times, their global-route capacitance (run 027). The flow covers it
  with a 0.3 ns setup margin at global route and with the post-route stage; the wire fit itself (run 012) was
  not redone on this floorplan.
* The post-route stage adds and resizes cells on the routed database and routes the changed nets again;
  its own readings between rounds mix extracted wires and placement estimates, and only the extraction of its
  result and sign-off are taken as results. It changes no clock cell and no register, and routes a clock net
  again only when one of its cells changed (none in run 029), but the detailed router may still move clock
  wires next to the nets that it routes again: 6 of 1,140 clock nets in run 029, all left connected
  (sign-off's routing and LVS checks). The stage counts them in ``reports/7_clock_wires.txt``.
* Global placement holds the estimator's logic in the estimator band; the floorplan check reads the held
  registers after global placement only, not in the final layout (design review row 24).

* The abstract has no antenna figures. Nets that cross the block's edge must get diodes at your level
  (integration notes, section Views).
* The timing models list ``VDD`` and ``VSS`` as plain inputs, without supply pin groups.
* The constraint files source the sign-off environment's clock-arrival helper, so outside it the timing
  models and the budget tables of the integration notes stand in for them.
* The bridge's returned view of ``hresetn`` is tested in RTL simulation only, under the synchronizer's
  simulation-only model of one or two destination cycles at random (bench ``test=reset_ahb_release``, seen to
  fail with the returned view bypassed); zero-delay simulation without that model cannot show the race.
* The clock latencies in the integration notes come from the flow's own extraction with an ideal edge at
  the clock pins. Sign-off's clock tree figures use its own parasitics and an ``sg13g2_buf_4`` at the
  clock port, and read about 0.19 ns later at the slow corner in run 010; in run 029 the flow read 2.169 ns and sign-off's
  parasitics 2.066 ns for the insertion delay of ``clk_smp``.
