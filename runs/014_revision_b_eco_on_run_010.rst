014 Revision B ECO on run 010's database
========================================

``make revb THREADS=4`` on run 010's final database (revision A, commit dfb87f9), then
``make signoff-revb THREADS=4 SIGNOFF_ARGS=--record`` and the revision B checks. The ECO moves the 33 DAC
pins to the north edge from x = 2,087.5 to 2,210.4 um, adds a x4 buffer halfway between each revision A
port buffer and its new pin, and routes the changed nets. No revision A cell moves or changes size.

Trunk routed again
------------------

The first trial kept every wire except those of the 66 changed nets and used an incremental global route.
The detailed router found 743 violations on the kept wires, ripped up all 161 nets of the clock trunk, which
carry a non-default rule, and having no guides for them left 123 of them open. Sign-off's parasitics check
named them::

   fail slow_1p08V_125C: 123 of 71258 loaded nets have no or partial parasitics (unrouted or open?):
   clk_smp, hclk, clknet_0_clk_smp, clknet_1_0_0_clk_smp, clknet_1_1_0_clk_smp and 118 more

``make check-revb-latency`` saw every sink move, by up to 875 ps at the SRAM clocks. Taking the rule off
the trunk during the detailed route did not help: the router still rewrote the 161 nets and left ``hclk``
without a connection. The ECO now removes the trunk's wires too and routes it afresh with a plain global
route, as revision A's post-route stage does. No trunk net's pins or cells change, but its wires do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (run 010)
     - Revision B
   * - Cells added, moved, resized
     -
     - 33, 0, 0
   * - Nets routed again (the ECO; sign-off's nets_rerouted)
     -
     - 66 changed and 161 trunk; 151
   * - clk_smp insertion, skew (slow)
     - 2.977, 0.643 ns
     - 2.983, 0.648 ns
   * - clk_smp sinks moved over 5 ps (slow)
     -
     - 1,692 of 6,030, at most 153 ps
   * - Setup, func, slow
     - -1.028 ns, 38 endpoints
     - -1.027 ns, 38 endpoints
   * - Hold, fast
     - +0.005 ns
     - -0.028 ns, 12 endpoints
   * - DAC output slack (slow, budget 3.6 ns)
     -
     - +2.00 ns
   * - Sample input slack (slow, budget 3.2 ns)
     -
     - +1.93 ns
   * - Antenna nets over
     - 1
     - 2
   * - ``make revb``, ``make signoff-revb`` wall time (4 threads)
     -
     - 13 min 47 s, 48 min 15 s

What passes and what does not
-----------------------------

Sign-off (``build/signoff/rengo_ire_revb/report.json``, run with ``--record``): SIGNOFF FAIL, 27 checks
passed. It passes lock, design, size, structure, equivalence with revision A's synthesized netlist, crossings,
placement, the frozen table (clock tree, placement, pins, outline and logic, with only the DAC pins
excepted), bench, gate simulation, coverage, mutants, rtl, grid, parasitics, corners, constraints, clocks
(port skew 0.299 ns), power, IR drop, routing, DRC, LVS and the goals (cells added and moved are 0.05% of
revision A's 70,971 placed cells, against 4%). Slack, electrical and antenna fail, each listed in
``signoff/pending``. The project's checks: ``check-revb-pins`` and ``check-revb-port-flops`` (59 port flops,
none moved, every chain shifting in the scan simulation) pass; ``check-revb-latency`` and
``check-revb-clock-tree`` fail on the trunk; ``check-revb-cases`` passes.

The next step is to keep the trunk's wires: give the detailed router guides made from the trunk's own wires,
or route the changed nets in a separate session and splice their wiring into the database.
