021 The estimator's logic held in the estimator band, with the band trunks
==========================================================================

Development build on branch ``estimator-region`` (commits a1f5d9b to 481963c): run 016's synthesis, floorplan
and power grid copied into an empty build folder, then ``make build/rengo_ire/6_1_grt.odb THREADS=8`` from
global placement on (the flow change is ``runs/patches/021_estimator_region.patch``). The branch adds to the release
flow a placement region for global placement, the band trunks
of run 017 (commit 715d2e5) and the global-route stage's congestion report name, substituted. Each step was
judged on crossing-net counts after placement and on the global-route stage.

Steps
-----

1. The registers of the fit engine, the linear fit and the lag products in a region that spans the estimator
   band (the band between the south row and the middle row, less the SRAMs' 10 um halo), the region holding
   its cells directly: the placer did not read it, and placement was run 018's (95 fit-engine registers above
   DL2).
2. The same registers in a group of that region: the placer held them in the band, but the detailed placer
   then failed on five repair buffers placed round the region (DPL-0036). The region is now removed after
   global placement, so the later stages only move its cells locally. With the registers alone in the band,
   the placer drew their gates out of it: 981 nets crossed the middle row east of the west opening (run 018:
   377), most of them the fit engine's.
3. The group holds each register's input cone too (the gates back to the registers, SRAMs and ports that
   feed it, since the gates of a flat netlist carry no unit's name), and the capture and the tracking loop
   join the fit engine, the linear fit and the lag products: 13,545 cells, 1,342 of them by name (the
   registers, and the four capture SRAMs, which stay where the floorplan puts them).

Result of step 3 (placement to global route, 13 min 21 s at 8 threads):

==================================================== =================== ===================================
Figure                                               Run 016             Run 021, step 3
==================================================== =================== ===================================
Fit-engine registers above / below the middle row    95 / 438            0 / 535
Nets across the middle row east of the west opening  377                 310
Clock tree at the clock-tree stage (estimate)        2.290 ns, 0.327 ns  1.713 ns, 0.178 ns (band trunks)
Setup at the slow corner after the clock tree        +0.024 ns           +0.074 ns
Global route, first round, before setup repair       -5.475 ns           -4.483 ns
Global route, first round, after setup repair        -0.185 ns, 5 ends   +0.050 ns, 0 ends
Global route, stage end (slow, func)                 -0.292 ns           +0.049 ns
Hold at the stage end, func and shift                0 misses            0 misses (+0.150 ns at fast)
Global-route overflow                                0                   0 (30.4% usage)
==================================================== =================== ===================================

The remaining crossing nets are mostly the fit engine's results to the main band and the cordic's outputs
to the linear fit, register to register.

Route and post-route stages
---------------------------

The build went on with ``make gds power-sources THREADS=8`` (detailed route, post-route stage and GDS; the
flow's own extraction, slow corner):

========================================= =========================== ===========================
Figure                                    Routed                      After the post-route stage
========================================= =========================== ===========================
Setup, func, slow                         -0.688 ns, TNS -3.88        -0.574 ns, TNS -2.81
Hold, func and shift, every corner        +0.354 (slow), +0.106 (fast) +0.358 (slow), +0.117 (fast)
clk_smp insertion, skew (late arrivals)   1.951 ns, 0.299 ns          2.004 ns, 0.311 ns
hclk insertion, skew                      0.498 ns, 0.021 ns          0.502 ns, 0.021 ns
Slew, capacitance, fanout pins over       11, 18, 3                   26, 23, 2
Antennas after the stage's repair rounds  0                           0
========================================= =========================== ===========================

Run 016's final figures in the same extraction: setup -0.530 ns, clk_smp 3.839 ns and 1.467 ns, 33 slew and
54 capacitance pins. The post-route stage repaired setup to +0.054 ns on its own view and rerouted 170 nets
(run 016: 469); the router changed the wires of 6 of the 1,123 clock nets. The worst path is now in the
register file, from ``u_regs.access_write_q`` through its write-enable fanout to ``u_regs.res_start_freq_q[8]``,
whose last two nets carry 0.93 and 1.68 ns: the register file's registers are spread over both bands, next to
the units that read them.

Sign-off of revision A
----------------------

``make signoff-command THREADS=8`` (without ``--record``), then ``make check-clock-tree THREADS=4`` by hand,
on this build folder; revision B, the views and the other checks were not run.

- Clocks: every item passes, clock-pin slew at the typical corner included (run 016: 664 ps at three
  pins); the check failed only because the pending row ``rengo_ire:clocks`` had nothing left under it.
  ``make check-clock-tree`` on sign-off's parasitics: clk_smp insertion 1.908 ns and skew 0.296 ns (targets
  3.0 and 0.6, aims 2.85 and 0.55: met), hclk 0.478 ns and 0.020 ns.
- Slack: setup -0.574 ns at the slow corner in func, 25 of 12,630 endpoints, TNS -2.81 (run 016: -0.530 ns,
  54 endpoints, -10.34), on ``u_regs.access_write_q`` to ``u_regs.res_start_freq_q[8]``; every other slack
  item, hold in both modes at every corner among them, passes.
- Electrical: 26 slew pins at slow (worst ``fanout24601/A`` 4.05 ns) and 23 capacitance pins at slow in func
  (worst ``u_estimator.u_capture.g_bank[3].u_ram.rdata[6]/Q`` 371 fF), 26 in shift (``fanout24602/X`` 625 fF);
  run 016: 33 and 54.
- Routing, LVS and parasitics fail on one open clock leaf net of the capture gate's tree,
  ``clknet_5_23__leaf_u_estimator.u_capture.g_bank[0].u_ram.clk`` (``g_bank[3].u_ram.rdata[5]/CLK`` cut off);
  it is one of the six clock nets whose wires the router changed in the post-route stage, whose code is run
  016's. The clock figures above read that net with partial parasitics.
- Antenna, DRC (2,025 s), IR drop, power, equivalence, gate-level simulation, bench, coverage, mutants,
  crossings, constraints and exceptions pass. The record check failed because two figures moved from run
  016's recorded ones: cell area 1.066 mm2 (1.093) and power 69.4 mW (74.6).

Verdict: SIGNOFF FAIL, 23 checks passed; failed routing, LVS, parasitics (the one open clock net), clocks
(the pending row only) and record; open slack and electrical.
