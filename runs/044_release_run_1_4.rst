044 Release run of release 1.4: the APPLY fix laid out at every level
=====================================================================

Release 1.3's register file dropped an ``ARM`` written in the same ``APPLY`` write as ``COMMIT`` (commit
ac8f26f gives the cause and the fix). The fix changes one register's next-state logic, so every level was
laid out again from the RTL with release 1.3's flow, settings and limits unchanged. Revision B is again the
ECO of ``eco/revb.tcl`` on revision A's routed database.

How the run was made
--------------------

A fresh clone of commit 8288676 (the RTL fix and the bridge comment), with ``build/`` a link to an empty
folder, started ``make signoff SIGNOFF_ARGS=--record`` at 19:50. It built revision A (8 threads) and the
derivative (7 threads) side by side. At 38 minutes, while both were in detailed routing, the clone was
fast-forwarded to commit 2def496, which adds the bench test, the model fix and its test, and the document
corrections. ``git diff 8288676 2def496`` touches ``doc/``, ``model/``, ``tests/test_model.py`` and
``tb/rengo_ire_tb.sv`` only, none of which is an input of a build stage, so the layouts are those of
8288676 and the sign-offs read the bench of 2def496.

This machine built about 1.6 times slower than run 043's (revision A to GDS in 181 minutes against 110), so
the three sign-offs one after the other would have ended about 7 h 30 min after the start. At 3 h 15 min the
top-level make was stopped (its build sub-make ran on to the end), and each level's ``make level-signoff
SIGNOFF_ARGS=--record`` was started as soon as its build had finished: revision A (with revision B) at 8
threads from 23:21, and the derivative at 7 threads from 23:30, side by side. Before each sign-off, ``make
level-build`` for that level found nothing to redo. With both sign-offs running, memory in use, sampled
each minute, reached 40 GB of 47.

=============== ================================================================================
Level           Verdict
=============== ================================================================================
rengo_ire       SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
rengo_ire_revb  SIGNOFF PASS: 30 passed, frozen and the 4% goal among them; not applicable: rebuilt,
                levels, faults, record
rengo_ire_ch4   SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
=============== ================================================================================

``record`` is not applicable in a run with ``--record``: each sign-off wrote its figures to
``runs/signoff.csv``. Every project check passes at every level
(``build/rengo_ire/signoff/summary.txt`` and ``build/rengo_ire_ch4/signoff/summary.txt``: 18 of 18), and
``signoff/pending`` is empty. Revision B's check-revb-latency reads its largest clock change as 2.6 ps at
slow, 1.7 ps at typical and 1.1 ps at fast, at ``u_combiner.dac_iq[11]``, against 5 ps (run 043: 0.9 ps).
Revision A's ``make check-clock-tree``: clk_smp 2.019 ns of insertion and 0.444 ns of skew, hclk 0.479 ns
and 0.015 ns.

Wall time: revision A to GDS in 181 minutes, revision B and the views by 210; the derivative to GDS in 218
minutes and to its views in 219. Revision A's sign-off took 68 minutes, revision B's 65 and the project
checks of both 15 (8,862 s from 23:21), and the derivative's sign-off with its checks 83 minutes (5,007 s
from 23:30). The last check ended 5 h 59 min after the start.

Revision A and revision B
-------------------------

Sign-off figures (slack in ns; TNS is 0 wherever WNS is positive, which is everywhere):

=================== =========================== ===========================
Mode, check         Revision A slow/typ/fast    Revision B slow/typ/fast
=================== =========================== ===========================
func setup          +0.059 / +2.674 / +3.171    +0.059 / +2.368 / +2.762
func hold           +0.393 / +0.212 / +0.101    +0.402 / +0.218 / +0.101
shift setup         +4.584 / +5.591 / +6.065    same as A
=================== =========================== ===========================

================================== ==================================== ====================================
Figure                             Revision A                           Revision B
================================== ==================================== ====================================
Verdict                            SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
Electrical                         0 pins over; worst slew 0.510 ns     the same worst pins
                                   (0.595), worst load 299.5 fF (300),
                                   worst fanout 6 (8)
clk_smp insertion / skew           2.019 / 0.444 ns                     same tree
hclk insertion / skew              0.479 / 0.015 ns                     same tree
Clock-pin slew, typical            60.2 ps worst, 0 of 6,107 over       60.2 ps
Antennas                           0 nets                               0 nets
DRC                                pass, 0 violations (4,083 s)         pass, 0 violations (3,861 s)
LVS                                pass (1,071 s)                       pass (1,362 s)
IR drop                            0.229% VDD (2.48 mV), 0.108% VSS     the same
Power, bench workload              69.7 mW                              69.7 mW
Wire length                        3.60 m, 480,138 vias                 3.62 m, 480,315 vias
Frozen, ECO size                   ..                                   pass, 0 changes to clock tree,
                                                                        placement, pins, outline and logic;
                                                                        33 cells added, 0.046%
================================== ==================================== ====================================

The post-route stage of revision A: its first check after the reroute found no driver over a limit and no
hold miss. The detailed router moved the wires of 3 of the 1,137 clock nets beside the nets that it routed
again (``reports/7_clock_wires.txt``); sign-off's routing, LVS and clocks checks pass on them.

The RTL check of revision A proved 67 of 67 outputs and 6,290 of its 6,291 register next states. The next
state of ``u_loop.product_f_q[23]`` was left to 64 random simulations of 20,000 cycles, which found no
difference, so revision A's check is not a full proof in this run (run 043: 6,291 of 6,291). The netlist
of that product register's cone changed with the new synthesis; the RTL of the tracking loop did not.

Five worst setup paths of revision A, func, slow corner (sign-off)::

   +0.059  u_estimator.u_lag_product.prev_q_q[0] -> u_estimator.u_lag_product.re_sum_q[8]
   +0.060  u_estimator.u_lag_product.prev_q_q[5] -> u_estimator.u_lag_product.re_sum_q[10]
   +0.074  u_input.in_i[2] -> u_estimator.u_lag_product.im_sum_q[12]
   +0.105  u_reset_sync.sync_q[1] -> u_estimator.u_capture.ram_select_q[3]
   +0.134  u_estimator.u_lag_product.prev_q_q[5] -> u_estimator.u_lag_product.re_sum_q[13]

Derivative
----------

================= ===========================
Mode, check       slow / typical / fast (ns)
================= ===========================
func setup        +0.094 / +2.753 / +3.196
func hold         +0.384 / +0.221 / +0.104
shift setup       +4.562 / +5.482 / +5.990
================= ===========================

=================================== ==========================================================================
Figure                              Derivative
=================================== ==========================================================================
Verdict                             SIGNOFF PASS, 29 passed
Electrical                          0 pins over; worst slew ``g_echo[0].u_echo.u_delay_line.u_macro/A_DIN[16]``
                                    0.580 ns (0.595), worst load ``g_bank[1].u_ram.rdata[13]/Q`` 294.8 fF (300),
                                    worst fanout 3 (8)
Clock-pin slew, typical             68.4 ps worst (run 043: 123.1 ps)
clk_smp insertion / skew            2.305 / 0.538 ns (``make check-clock-tree``; aim 2.85 / 0.55, targets 3.0 /
                                    0.6)
hclk insertion / skew               0.490 / 0.009 ns
Antennas, DRC, LVS, routing, grid   0 nets; pass (4,540 s); pass (2,646 s); pass; pass
IR drop                             0.149% (1.61 mV)
Power, bench workload               78.1 mW
Die area                            3,562,656.0 um2, goal met
Logic cells, placed cells           61,691 (ceiling 64,000); 80,673
Utilization as placed               56.9%
Wire length                         3.89 m, 541,681 vias
RTL check                           67 of 67 outputs, 7,130 of 7,130 register next states proved
Coverage, mutants                   lines 99.82%, branches 99.48%; mutants 30 of 30, control 19 of 20 (the
                                    same survivor as in run 043, the reset value of channel 3's write
                                    address, bit 2)
Scan chains                         974 to 975 flops in chains 0 to 6, 90 in chain 7, each shifted in order
Read registers at their SRAM pins   median 12.0 to 15.8 um, worst 15.8 um (``make check-floorplan``)
=================================== ==========================================================================

The post-route stage of the derivative: its first check after the reroute found 6 drivers over a slew or
capacitance limit and sized them, its second found none; no check found a hold miss. The router moved no
clock net's wires (0 of 1,339; run 043: 5). Global route ended at +0.268 ns of setup at slow (run 043:
+0.191 ns), still under the stage's 0.3 ns repair margin, with no overflow.

Five worst setup paths, func, slow corner (sign-off)::

   +0.094  u_reset_sync.sync_q[1] -> u_regs.word_hit_q[6]
   +0.136  u_estimator.u_lag_product.prev_i_q[12] -> u_estimator.u_lag_product.re_sum_q[10]
   +0.137  u_reset_sync.sync_q[1] -> u_regs.word_hit_q[3]
   +0.139  u_reset_sync.sync_q[1] -> u_regs.word_hit_q[1]
   +0.142  u_synth.product_carry_q_q[7] -> u_synth.agg_q[15]

Function
--------

The sign-off bench of every level includes the new ``ARM`` and ``COMMIT`` test at the end of ``test=host``
(``host: ARM and COMMIT in one write done, 0 mismatches``; the chirp started with the armed delay of 17).
On the register file of release 1.3 the same test fails at three and four channels: ``APPLY`` reads 0
after the write of 0x3, and the chirp starts with the committed delay of 48 (34 mismatches). The reference
model's test of the same case fails on release 1.3's model and passes on the mended one, and both vector
sets are unchanged by the model's fix.

CI (``.ci/run`` in a fresh clone of 2def496, with an empty HOME and the system's Python on the path): 6
passed, 0 failed, in 18 min 39 s, beside revision B's sign-off.

Not measured in this run: the SRAM read paths' slack on the flow's extraction and the decoupling fill
count, which run 043 gave from sessions outside the flow.

Pictures: ``runs/images/routed_044_a.png`` and ``runs/images/routed_044_ch4.png`` (the flow's final layout
pictures).
