029 Clean build with the estimate fix, no sg13g2_buf_1 in repair, and the post-route rounds
===========================================================================================

A fresh clone with an empty build folder (a link to its own folder under ``/var/cache``), built by
``make gds power-sources THREADS=8`` in three runs of make as the flow changed under it; each later run redid
only the stages whose inputs changed, so every stage in the folder is the one that the flow of commit 47ef92f
builds from an empty folder:

- commit fef364f: synthesis (45 s); the floorplan stage stopped at ``set_dont_use`` before the netlist was
  linked (fixed in 0bbede6, with the same synthesis inputs);
- commit 0bbede6: floorplan to routing (16:12 to 16:48, 35 minutes); the post-route stage was stopped when
  commit 35c4a67 changed it;
- commit 35c4a67: post-route stage, GDS and power sources (17 min 26 s), and a partial sign-off
  (``--only parasitics,electrical,slack,clocks``, its own output folder);
- commit 47ef92f: post-route stage, GDS and power sources again (17 min 43 s).

Stage time at 8 threads for the final flow: about 54 minutes from synthesis to GDS. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` then ran at commit f04f2b1, which changes no stage input (it empties the pending
list).

Stages (flow reports, slow corner, func; the routed column is the route stage's own extraction, without the
slow corner's capacitance scale):

==================================== ============ ============ ============ ============ ============
Figure                               Placement    Clock tree   Global route Routed       Post-route
==================================== ============ ============ ============ ============ ============
clk_smp setup WNS (ns)               +0.056       +0.045       +0.113       -0.214       +0.068
clk_smp setup TNS (ns)               0            0            0            -0.65        0
Hold WNS at fast (ns)                +0.153       +0.150       +0.150       +0.099       +0.109
clk_smp insertion, skew (ns)                      2.015, 0.323              2.101, 0.451 2.169, 0.472
Cell area (mm2)                      1.628        1.689        1.701        1.701        1.702
==================================== ============ ============ ============ ============ ============

Fanout repair now builds its trees of ``sg13g2_buf_2`` (5,784; no ``sg13g2_buf_1`` among the repair
buffers). The first setup repair at global route, against the 0.3 ns margin, started from -2.151 ns on 852
endpoints and ended at +0.099 ns with 27 inside the margin; global route had no overflow (31.8% usage).

Post-route stage of commit 35c4a67 (three sizing rounds on the routed parasitics): the flow read -0.093 ns,
TNS -0.150, and the partial sign-off agreed: setup -0.0926 ns on 3 of 12,630 endpoints
(``u_loop.gain_p_q[3]`` to ``u_loop.product_p_q[23]``, whose last gate, an ``sg13g2_o21ai_1``, drove 104 fF
in 1.26 ns), capacitance at two SRAM outputs (``g_bank[3]`` ``A_DOUT[13]`` 76.8 fF and ``g_bank[0]``
``A_DOUT[10]`` 67.3 fF against 64; 59.4 fF on the routed wires before the stage routed the net again) and, in
shift only, ``fanout25550/X`` at 651.8 fF against 600; clocks passed in full.

Post-route stage of commit 47ef92f: 21 SRAM outputs over 80% of their limit got a buffer at the pin, 44
drivers were sized or buffered in func and 1 in shift for slew and capacitance, and after the sizing rounds 9
single-size drivers on the last misses got an ``sg13g2_buf_4`` beside them (``_063242_``, the
``sg13g2_o21ai_1`` above, among them). 319 nets were routed again, no clock net's cell moved, and the router
changed the wires of 6 of 1,140 clock nets; no net over the antenna rule. The flow then read +0.068 ns at the
slow corner (worst: the capture bank 3 read path, ``g_bank[3]`` to ``rdata[13]``), hold +0.109 ns at fast, and
the partial sign-off passed slack, electrical and clocks, failing each only on its now stale pending row.

.. image:: images/routed_029.png

Revision A's final layout (``reports/7_final.png``).

Sign-off of revision A
----------------------

SIGNOFF PASS, 29 checks passed (not applicable: frozen, rebuilt, levels, faults, record; 18 figures recorded in
``runs/signoff.csv``).

- Setup and hold, every endpoint met, TNS 0 in both modes at every corner.
- Clocks: clock-pin slew 69.9 ps at worst against 150 at the typical corner (0 of 6,107 pins over); port
  register skew 0.035 ns in ``clk_smp`` and 0.007 ns in ``hclk`` at slow (func, against 0.5).
- Electrical: 0 pins over in either mode at any corner (worst slew ``_106477_/A1`` 2.41 ns against 2.507; worst
  capacitance ``g_bank[1]`` ``A_DOUT[16]`` 61.9 fF against 64). Antennas 0.
- DRC pass (862 rules, 1,845 s), LVS pass (191,290 instances, 71,174 nets, 169 ports), routing pass (0 of
  71,076 signal nets open), IR drop 0.116% on VDD (1.25 mV) and 0.089% on VSS, power 70.37 mW on the bench
  workload at the slow corner; equivalence, gate-level simulation, bench, coverage, mutants, crossings,
  constraints, exceptions, corners, macros, placement, structure, size, lock, design, rtl, sdc, grid and
  goals pass.

Slack by mode and corner, revision A (ns)::

   mode   corner            setup     hold
   func   slow_1p08V_125C   +0.068    +0.390
   func   typ_1p20V_25C     +2.580    +0.229
   func   fast_1p32V_m40C   +3.540    +0.109
   shift  slow_1p08V_125C   +4.759    +0.390
   shift  typ_1p20V_25C     +5.599    +0.229
   shift  fast_1p32V_m40C   +6.071    +0.109

Revision B and the project's checks
-----------------------------------

Revision B's ECO put the DAC pins from x = 2,063.1 to 2,186.0 um on the north edge, centred on the 33 DAC
registers, and added 33 port buffers; 66 nets were rerouted and the router changed no clock net. Its own
timing: DAC output +2.197 ns setup at slow and +0.233 ns hold at fast, sample input +2.092 ns and +0.260 ns.

Revision B's sign-off: SIGNOFF PASS, 30 checks passed, frozen among them (0 changes to the clock tree,
placement, pins, outline and logic; 0.047% of instances changed against the 4% goal), with equivalence against
revision A's synthesized netlist, DRC (1,894 s), LVS, IR drop and gate-level simulation on revision B's
netlist. Setup at the fast corner in func reads +3.050 ns (``smp_valid`` to ``u_input.in_sync``); every other
slack, clock and electrical figure equals revision A's.

The project's checks all passed: ``check-clock-tree`` on sign-off's parasitics (clk_smp 6,030 registers,
insertion 2.066 ns and skew 0.449 ns against 3.0 and 0.6; hclk 0.490 ns and 0.013 ns), ``check-scan`` (8 of 8
chains shift in order), ``check-reset``, ``check-floorplan`` (with the held-units rule), ``check-cases``,
``check-revb-latency`` (6,120 sinks, largest change 0.6 ps against 5 ps), ``check-revb-port-flops``,
``check-revb-pins``, ``check-revb-clock-tree`` and ``check-revb-cases``. The views of both revisions matched
their databases (167 signal pins, 0 differences). ``make signoff`` took 1:18:03 and exited 0.

The clock figures against the runs' aim of 2.85 ns insertion and 0.55 ns skew: 2.066 ns and 0.449 ns.

Repeat from one make (run 031)
------------------------------

``make gds power-sources THREADS=8`` in a fresh clone of commit 94de2b5 (tagged ``release-1.2``; its stage
inputs equal 47ef92f's) with an empty build folder, in one run of make: 51 min 50 s (``time``). The final DEF
and netlist are byte for byte run 029's, and so are the placement DEF and the flow's timing reports at every
stage; the GDS differs only in the time stamps of its library and structure records (3,060 bytes, all at
those fields). Sign-off was not run again on it.

