023 Clean build with the estimator band, band trunks and the new post-route stage
=================================================================================

``make gds power-sources THREADS=8`` in a fresh clone of commit 68d9fab with an empty build folder built
revision A from synthesis to GDS in 1 h 0 min 41 s (``/usr/bin/time``). The clone was then brought to commit
f2a6c96, which changes none of the stage inputs (only the pending list, a run record and a picture), and
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built revision B by ECO, the views of both revisions, ran the two
sign-offs one after the other and the project's checks. Placement and the global-route stage repeat probe c of
run 022 exactly (at 5 threads there, 8 here).

Stages (flow reports, slow corner, func):

==================================== ============ ============ ============ ============ ============
Figure                               Placement    Clock tree   Global route Routed       Post-route
==================================== ============ ============ ============ ============ ============
clk_smp setup WNS (ns)               +0.038       +0.068       -0.023       -0.651       -0.452
clk_smp setup TNS (ns)               0            0            -0.023       -11.75       -10.50
Hold WNS at fast (ns)                +0.150       +0.150       +0.084       +0.101       +0.109
clk_smp insertion, skew (ns)                      1.719, 0.177              2.007, 0.342 2.058, 0.350
Cell area (mm2)                      1.608        1.669        1.680        1.680        1.682
==================================== ============ ============ ============ ============ ============

Global route had no overflow (31.3% usage). The detailed route lost 0.63 ns on two classes of path, both
register to register and both with full cycles: the register read multiplexer, from ``u_regs.word_hit_q``
through ``sg13g2_a22oi_1`` and ``sg13g2_nand4_1`` gates that drive nets across the middle row to
``u_regs.register_rdata_q`` (the result snapshot it reads now sits in the estimator band), and the reset's
fanout to the NCO, from ``u_reset_sync.sync_q[1]`` at the southwest corner through a fanout tree whose inverter
sits at (1144, 1210) um, up by the north row, and back down to the NCO's enable at (658, 699) um and its
registers, 6.8 ns of data path. The post-route stage sized 58 drivers, buffered none for setup, rerouted 372
nets and no clock net's cell moved; the router changed the wires of 10 of 1,124 clock nets, and sign-off found
every net connected.

Sign-off of revision A
----------------------

SIGNOFF FAIL, 26 checks passed. Open: slack and electrical. Failed: clocks.

- Setup misses at the slow corner in func only: -0.452 ns, 89 of 12,630 endpoints, TNS -10.5 ns, worst
  ``u_regs.word_hit_q[9]`` to ``u_regs.register_rdata_q[13]``.
- Clock-pin slew at the typical corner: 151.1 ps against 150 at 2 of 6,107 pins
  (``u_estimator.u_capture.g_bank[3].u_ram.rdata[21]/CLK``), in func and shift. The leaf net
  ``clknet_5_28__leaf_u_estimator.u_capture.g_bank[0].u_ram.clk`` joins read registers of banks 1 and 3 from
  x = 1,149 um to x = 2,092 um; every other clock item passes.
- Electrical: 2 slew pins at slow (``_079594_/A`` 2.973 ns against 2.507, driven by ``_079593_``, an
  ``sg13g2_a22oi_1`` of the read multiplexer), capacitance at ``g_bank[3]`` ``A_DOUT[24]`` (70.7 fF against 64)
  and, in shift, ``fanout24376/X`` (355.9 fF against 300).
- Passed: DRC (2,470 s), LVS, routing (no open net), antenna, parasitics, IR drop (0.11%, 1.19 mV), power
  (69.6 mW on the bench workload), equivalence, gate-level simulation, bench, coverage, mutants, crossings,
  constraints, exceptions, corners, macros, placement, structure, size, lock, design, rtl, sdc, grid.

Slack by mode and corner, revision A (ns)::

   mode   corner            setup     hold
   func   slow_1p08V_125C   -0.452    +0.408
   func   typ_1p20V_25C     +2.365    +0.222
   func   fast_1p32V_m40C   +3.202    +0.109
   shift  slow_1p08V_125C   +4.645    +0.408
   shift  typ_1p20V_25C     +5.594    +0.222
   shift  fast_1p32V_m40C   +6.066    +0.109

Revision B and the project's checks
-----------------------------------

Revision B's ECO put the DAC pins from x = 2,060.7 to 2,183.6 um on the north edge, centred on the 33 DAC
registers, and added 33 port buffers; 66 nets were rerouted and the router changed no clock net. Its own
timing: DAC output +2.004 ns setup at slow and +0.220 ns hold at fast, sample input +2.156 ns and +0.257 ns.

Revision B's sign-off: SIGNOFF FAIL, 27 checks passed, frozen among them (0 changes to the clock tree,
placement, pins, outline and logic), with equivalence against revision A's synthesized netlist, DRC (2,241 s),
LVS, IR drop and gate-level simulation on revision B's netlist. Open: slack (revision A's paths; setup at the
fast corner +2.742 ns, the DAC paths) and electrical (revision A's pins). Failed: clocks (revision A's two clock
pins).

The project's checks all passed: ``check-clock-tree`` on sign-off's parasitics (clk_smp 6,030 registers,
insertion 1.960 ns and skew 0.334 ns against 3.0 and 0.6; hclk 0.473 ns and 0.008 ns), ``check-scan`` (8 of 8
chains shift in order), ``check-reset``, ``check-floorplan`` (with the held-units rule),
``check-cases``, ``check-revb-latency`` (6,120 sinks, largest change 0.9 ps against 5 ps),
``check-revb-port-flops``, ``check-revb-pins``, ``check-revb-clock-tree`` and ``check-revb-cases``.
``make signoff`` took 1:37:45 and exited 2, because both sign-off runs failed. The clock-pin slew row was not in
that commit's pending list, which is why sign-off reports clocks as failed and not open; the list now holds it.

The views of both revisions passed the pin-order, abstract and timing-model check against their databases
(167 signal pins, 0 differences), and the integration notes' generated tables were written from them with the
label "run 023". Run 023's databases are release 1.1's.

With the pending list of commit db0dd7a, ``signoff run signoff/rengo_ire.toml --only slack,electrical,clocks``
on this build folder (its own ``--out``) reads all three items as open and none as failed.

.. image:: images/routed_023.png

Revision A's final layout (``reports/7_final.png``). Placement is probe c's of run 022 (``images/placed_022.png``).
