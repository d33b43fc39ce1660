Design review
=============

The plan was reviewed before design work by reading concrete cases through it. Each row gives the
failing case, its severity, the fix now in the specification, and the bench run or flow run that covers
it. Bench runs are named by their plusargs (``test=NAME``). Rows 11 to 13 come from a second reading of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``hresetn`` is released and the master starts a write in the next ``hclk`` cycle. A synchronizer
       on ``hresetn`` would keep the slave in reset for two more cycles with ``hreadyout`` high, and the
       transfer would complete OKAY and be lost.
     - high
     - ``hresetn`` is timed as an AHB input and used directly as the synchronous reset. The interface
       document gives the first accepted transfer after each reset.
     - ``test=host``, ``test=reset_ahb``, ``test=reset_smp``
   * - 2
     - One reset asserts alone after an odd number of transfers or with a request in flight. A toggle
       reset to a constant makes the far side replay a stale request or invent one at release.
     - high
     - The ``clk_smp`` side reloads its last-seen request and acknowledge from the synchronized request
       during either reset and answers a request that it did not perform with ERROR, so no request is
       taken back. The ``hclk`` side clears its request toggle only during its own reset while its view of
       the ``clk_smp`` reset is high, and that view lags the release by 2 to 3 ``hclk`` edges. Its
       registered reset changes one ``hclk`` cycle before the clear and each crossing is bounded to 7.143
       ns, so ``clk_smp`` sees the ``hclk`` reset no later than the cleared toggle. Minimum reset lengths
       are derived from this chain.
     - ``test=reset_smp``, ``test=reset_ahb``, ``test=reset_both``
   * - 3
     - ``rst_smp_n`` asserts while a channel is disabled or the capture buffer is idle. The closed gate
       keeps the synchronous reset from the gated registers, which later start from old state.
     - high
     - Each gate's enable is its function enable or the domain's reset, and the gate latency counts in
       the minimum reset length.
     - ``test=gated_reset``; four-state reset simulation (``make check-reset``)
   * - 4
     - After a capture the host reads the buffer, but a gate that follows the capture state is closed,
       so the SRAMs return stale data.
     - medium
     - The capture gate also opens for a pending host access.
     - ``test=capture``, ``test=gated_reset``
   * - 5
     - A channel at delay 2 reads the address that port A writes at the same edge; the macro has no
       collision handling.
     - medium
     - Delays 1 and 2 come from bypass registers and 3 to 256 from the SRAM, D - 2 words behind the
       write address. The SRAM wrapper asserts that the two addresses differ.
     - ``test=echo_delays`` (with the wrapper's assertion active)
   * - 6
     - A channel disabled since reset is enabled at delay 200, and never-written delay-line words reach
       ``dac_iq`` at full gain.
     - high
     - After an enable or a delay change the channel adds zero until it has written its delay plus
       ``K_FILL`` samples.
     - ``test=echo_delays``, ``test=gated_reset``
   * - 7
     - Start frequency, slope and a delay are written in three transfers and a ``smp_sync`` falls
       between them, or the three results are read across a chirp end.
     - medium
     - Shadow registers applied by an arm at ``smp_sync`` or by a commit; a result snapshot frozen from
       the first word's read to the last word's, with an overrun flag.
     - ``test=apply``, ``test=estimator``
   * - 8
     - ``ECHO_CHANNELS`` is set to 3 and the smaller outline no longer fits the north row and the east
       strip.
     - high
     - The outline derivation checks the rows, spine, strip and halos for the chosen N. At N = 3 the
       derived core (2,186 um wide) holds all four capture SRAMs in the north row, and DL2 sits under
       DL1, with a placement keep-out in the empty place under DL0; the fourth capture SRAM moves into
       the spine only on a narrower core.
     - flow: floorplan stage and ``make check-floorplan``
   * - 9
     - SRAM read at the slow corner: 5.26 to 5.57 ns clock to output with derate leaves 0.9 to 1.0 ns.
     - medium
     - Read data is registered at the macro pins inside each SRAM wrapper.
     - flow: placed timing, SRAM read paths in run 004
   * - 10
     - A chirp with zero or one valid sample makes the fit's denominator zero.
     - medium
     - The fit publishes only with at least two fitted products and a nonzero denominator, and sets
       the invalid flag otherwise.
     - ``test=estimator``
   * - 11
     - The first sample of a chirp is multiplied by the conjugate of the previous chirp's last sample,
       or a product spans a gap in ``smp_valid``. The arbitrary phase enters the fit and kicks the loop,
       and two valid samples publish a meaningless result.
     - high
     - A product is valid only when both samples are valid, in consecutive cycles and in one chirp. The
       fit and the loop ignore other products, and the fit needs two valid products.
     - ``test=estimator``, ``test=workload``
   * - 12
     - ``hresetn`` is released, the first request reaches ``clk_smp`` one cycle before the release does
       (separate synchronizers), and the request is copied into the acknowledge without being done.
     - high
     - The ``clk_smp`` side's view of the ``hclk`` reset returns to ``hclk`` through a synchronizer,
       and the first transfer after release waits until that view shows the release.
     - ``test=reset_ahb_release`` (300 releases with a read in the first cycle, random synchronizer
       delays), which fails with the returned view bypassed (``make bench-cases``); ``test=reset_ahb``
   * - 13
     - ``hresetn`` is timed at the 2.5 ns input delay of "all other ports" although it is an AHB input
       at 4.5 ns, so a late release at 4.5 ns misses setup while reports are clean.
     - medium
     - The functional constraints and the sign-off limits time ``hresetn`` with the AHB inputs at 4.5 ns.
     - sign-off timing, mode ``func``; sign-off item ``lock``

The floorplan was redone after the first full pass (specification, section Floorplan) and reviewed again
before its first routed run, with only the requirements, the specification and the new floorplan in hand.
Rows 14 to 19 are the faults that this reading showed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``clk_smp`` enters at the southwest corner and the middle row blocks every vertical layer east of
       the west opening. A tree balanced from the die centre reaches the east end of the estimator band
       only by coming back through the opening, 4.4 mm of wire against the 3.2 mm that the clock
       section assumed; the northeast rows are 3.56 mm away at best.
     - high
     - Fixed. The clock section takes 3.56 mm as the farthest sink. A branch for each band, tried three
       ways, did not build a usable tree (run 013); ``clk_smp`` now has a trunk up the west opening with one
       tap for each band and a tree built below each tap (run 017), and wide leaf nets get a buffer for each
       far group of sinks (run 026). Runs 023 and 029 met the insertion and skew targets (``make
       check-clock-tree`` on sign-off's parasitics).
     - flow: ``*_clock_tree.txt`` and ``*_clock_extremes.txt``; ``make check-clock-tree``; runs 012, 013,
       015, 017, 023, 029
   * - 15
     - The opening's track count was wrong (2.08 tracks per um is one layer). Corrected, the 599.6 um
       opening gives 1,499 vertical tracks after the router's reservations for about 1,300 crossing
       nets, before any wiring of the cells placed in it.
     - high
     - The arithmetic is corrected in the specification. The global route of this floorplan shows no
       overflow on any layer. Should the routed layout detour nets in the opening, a placement blockage
       over it is the next step.
     - flow: ``6_grt_overflow.txt`` and the routed setup paths, run 011
   * - 16
     - The SRAM read leaves about 0.95 ns at the slow corner. A shared multiplexer ahead of the first
       register for the four capture banks, which span 1.7 mm, would not fit.
     - medium
     - None needed in the RTL: each SRAM wrapper registers its read data beside the macro
       (``u_ram.rdata``) before any multiplexer.
     - flow: ``*_sram_read.txt``; sign-off timing
   * - 17
     - The sample input pins were centred at mid-height, in the span of the main band and 230 um above
       the estimator band that holds the input stage, adding 26 nets to the opening. Revision B freezes
       the pins.
     - low
     - The pins are centred at a fifth of the west edge, beside the estimator band.
     - ``make check-floorplan``
   * - 18
     - The specification gave the middle row's top edges in line and the estimator band at 280 um, while
       the row grid builds a 3.07 um step and a 277.0 um band.
     - low
     - The specification gives the built figures.
     - ``reports/floorplan.json``
   * - 19
     - The 3% IR-drop limit was not shared between the block and the top, whose drops add.
     - low
     - The block takes 1.5% (16 mV) per rail, the top the rest (specification, Power grid).
     - sign-off item ``ir`` (block drop 0.17% in run 010)

The placement of the estimator's logic in its band and the ``clk_smp`` trunk with a tap for each band
(specification, sections Floorplan and Clock structure) were read again before their first routed run, with only
the requirements, the plan and the specification in hand. Rows 20 to 26 are the faults that this reading showed.
The figures in the last two columns come from the placement probes of run 022.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Holding the tracking loop in the estimator band moves its inputs from the NCO and the register file
       (about 60 nets) and its three 24-bit products across the middle row, about 130 more nets through the
       west opening, which would then be 93% full before the clock trunk.
     - medium
     - The loop's correction registers stay free (row 21), so its products cross register to register. Global
       route of the placement probes shows no overflow on any layer, at 31.5% usage.
     - flow: ``6_grt_overflow.txt``, run 022
   * - 21
     - If the loop's correction registers are held in the estimator band, the NCO's one-cycle accumulate
       (frequency, slope and correction) starts about 0.6 to 0.9 mm round the row's west end, on the other
       band's clock tree. The first global route of probe a began with its worst path there
       (``u_synth.u_nco.freq_q[4]``, -3.53 ns before repair).
     - high
     - The correction registers (``u_loop.corr_``) are left free (``place.estimator_free``), so they are
       placed beside the NCO and the crossing moves to the registered products.
     - sign-off setup at the slow corner; run 023
   * - 22
     - The band was sized from the logic share without the tracking loop and the result snapshot, so the
       held logic could need 55 to 59% cell density against about 36% elsewhere.
     - medium
     - None needed. Measured after global route in probe b: 43.1% of the band's rows hold cells (run 016:
       47.5%, since the main band's logic spilled into it then), 48.7% above the middle row.
     - run 022 record
   * - 23
     - The band given to the reading, y 143.9 to 420.9 um, seemed to reach into DL2 and its halo east of
       x = 1,473 um.
     - low
     - Not a fault of the layout: those figures are die coordinates, and 420.9 um is DL2's halo edge (its base
       is 430.9 um in die coordinates, 415.8 um in core coordinates). The region is built from the macros'
       halo edges, and the specification states it so.
     - ``make check-floorplan`` (``--held``)
   * - 24
     - The floorplan check's new rule reads only registers, and only after global placement, which holds them
       by construction. It ignores the held gates, the final placement and the nets that still cross the
       middle row (about 310).
     - medium
     - The rule is seen to fail on run 016's placement (388 of 1,448 registers outside the band) and on a
       moved register (test case). The crossing-net count and the final placement are not checked by it;
       this stays open and the run records give the counts.
     - ``make check-floorplan``; open
   * - 25
     - Paths between the bands share the clock path only down to the taps, about 2.5 ns of separate insertion
       at the slow corner each side. The 5% OCV then costs about 0.25 ns of setup at slow and 0.1 ns of hold
       at fast, and the trees are delayed to each other at one corner only.
     - medium
     - Sign-off times these paths with 5% OCV at every corner in both modes, and the post-route stage
       repairs hold in both modes at every corner. Balancing the band trees at both corners is not done.
     - sign-off setup and hold; open for balancing
   * - 26
     - Revision B freezes the tree, so an offset between the band trees that a later ECO exposes could only
       be mended with data-path cells out of the 4% budget.
     - low
     - Revision B's latency check compares every sink's latency with revision A's (tolerance 5 ps), and
       its sign-off repeats setup and hold at every corner.
     - ``make check-revb-latency``; revision B sign-off

Four-channel derivative
-----------------------

The plan for the four-channel derivative (``rengo_ire_ch4``) was read in the same way before its build. Its
floorplan was then read by one reviewer who had no part in it, given only the statement of work, the
specification and the floorplan, before its first routed run; those findings follow from row 31.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Sign-off's design description has no parameter key and the bench overrides none, while the top fixed
       ``ECHO_CHANNELS`` = 3. The derivative's bench, coverage and mutants would run at three channels, and
       its RTL check would compare an 11-SRAM netlist whose CONFIG register reads 4 with RTL that reads 3.
     - high
     - The top's default comes from the define ``IRE_ECHO_CHANNELS``, 3 when it is absent. The derivative's
       design description sets it, and synthesis takes the defines from the level's description. Revision
       A's synthesized netlist is unchanged byte for byte by this change (run 032); the later change to array
       multipliers (run 035) changed it on purpose.
     - the derivative's ``design``, ``bench`` and ``rtl`` checks pass (runs 037 and 043); run 032 netlist
       comparison; revision A's ``equiv`` check passes (runs 037 and 043)
   * - 28
     - The committed vectors come from the model at three channels. At four channels ``test=apply`` reads
       CONFIG = 4 and CH_ENABLE = 0xF, and the bench fails.
     - high
     - A second vector set from the model at four channels (``tests/cases/ch4``), checked by CI beside the
       first and passed to the derivative's bench by its design description (``+cases=``).
     - the derivative's ``bench`` and ``gatesim`` pass (runs 037 and 043); ``make ci-vectors`` checks both sets
   * - 29
     - The floorplan took one outline file, so the derivative would get revision A's core, 59% utilized and
       narrower than a row of four SRAMs, and the planner stopped at every N but 3.
     - medium
     - Outline and floorplan settings per level (``flow/levels/LEVEL.toml``); the planner has rows for
       N = 3 and N = 4. Revisions A and B are rebuilt and signed off again with the derivative.
     - one ``make signoff`` of all three configurations (runs 043 and 044: SIGNOFF PASS for all three; run
       037 had failed on ``electrical``); the ``record`` figures of every level written by run 044
   * - 30
     - The Makefile's TOP named both the top module and the level, so a derivative build found no module, or
       signed off revision A's configuration, built revision B on it and rewrote revision A's feed points.
     - medium
     - ``LEVEL`` selects the design description, settings, build and sign-off folders, configuration and
       feed points; ``TOP`` stays the module. Only revision A's level builds revision B.
     - the derivative's ``make signoff`` run (runs 037 and 043); revision A's ``grid`` and ``ir`` checks pass
       on its own feed points (runs 037 and 043)
   * - 31
     - The tie cells that hold unused flop resets high were left where global placement's density pushed
       them: 882 of 8,679 over 200 um from their loads, 340 across the middle row from their flops, 13.6% of
       the wire length. Global route overflowed 5,409 times on the derivative and 1,063 times round DL2 on
       revision A.
     - high
     - Global placement puts each tie cell at the pin that it drives, before detailed placement.
     - runs 032 and 033 (cause); no overflow at global route in runs 036, 037 and 043
   * - 32
     - The specification counted 646 nets across the middle row, those with pins on both sides of the whole
       row. Counted across each horizontal line through the row's height, 1,019 to 1,163 nets need the west
       opening, 63 to 72% of its tracks, and 17 supply stripes take 7.6% of its raw tracks.
     - medium
     - The specification gives the count per horizontal line, from the placement of the routed run.
     - run 036's count (690 to 753 nets, at most 47% of the tracks), in the specification
   * - 33
     - The 5% derate seemed missing from the flow's placement report (+0.020 ns there, -0.614 ns in a reading
       with its own constraints and wire model).
     - medium
     - Not a fault of the flow: the flow's constraints carry the 5% derate on cells and nets
       (``constraints/func.sdc``), and its placement report follows repair; the reading's wire model put
       0.17 fF/um on every layer. Sign-off times the final layout with the derate.
     - sign-off setup at the slow corner
   * - 34
     - Paths that the reading found weak at placement: the synchronous reset from the southwest corner (58
       endpoints), the CORDIC placed in the main band while its lag products lie in the estimator band (22
       endpoints), the tracking loop's products, the fill mask across DL0, and fit-engine state with a pin
       above the middle row.
     - medium
     - Left to repair at placement and global route with margin, as in revision A; each is watched in the
       derivative's worst paths at global route and sign-off.
     - the derivative's global-route report and sign-off setup
   * - 35
     - The specification gave no insertion budget by segment, and the farthest clk_smp sink lies 3.61 mm of
       wire from the entry; estimates of its insertion delay range from 2.5 to 3.7 ns with buffer choice.
     - medium
     - The tree is built as in revision A (trunk in the west opening, a tap for each band, gated branches
       balanced); the clock tree stage's reading and ``make check-clock-tree`` are held to the 2.85 ns aim.
     - the derivative's ``make check-clock-tree`` (run 044: 2.305 ns insertion, 0.538 ns skew)
   * - 36
     - With a 2.9 ns output delay, the DAC outputs leave about 3.0 ns for the clock latency at the DAC
       registers, so the budget runs out at the 3.0 ns insertion target.
     - medium
     - The port budgets count from the mean arrival of the built tree, and the port registers are balanced
       to it, as in revision A; sign-off times the ports with the propagated clock.
     - the derivative's sign-off (slack and port items)
   * - 37
     - SRAM input hold at the fast corner has 0.15 to 0.16 ns with ideal clocks, while the delay lines are on
       gated branches and their write data on the free one.
     - low
     - Hold is repaired in both modes at every corner at global route and after routing.
     - sign-off hold at the fast corner
   * - 38
     - The placed database that the reading was given was older than the floorplan database.
     - low
     - A stage is rerun whenever an input's content changes; the reading's figures come from the earlier
       placement of the same floorplan (macros and pins equal).
     - none needed
   * - 39
     - The settings' comment gave the die area as 3,562,556 um2.
     - low
     - Corrected to 3,562,656 um2.
     - ``flow/levels/rengo_ire_ch4.toml``
