024 Buffers beside the slow drivers of the setup misses, post-route stage only
==============================================================================

Development build: run 023's routed database (commit 68d9fab) and its extraction copied into an empty build
folder, and the post-route stage, its extraction and its report run by hand at 6 threads with
``runs/patches/024_slow_driver_buffers.patch`` applied. Run 023's routed misses were gates with no larger size
driving nets across or round the middle row (``_079532_``, an ``sg13g2_a22oi_1`` of the register read
multiplexer, at 2.16 ns), which the stage's setup repair, sizing only, cannot mend. The patch puts an
``sg13g2_buf_4`` beside each such driver, and beside a register, whose stage on a missing path takes more than
0.8 ns, ahead of setup repair, so that the buffer drives the routed wire.

The stage buffered 31 drivers (``_079758_``, an ``sg13g2_a22oi_1`` at 2.95 ns, the slowest), sized 55 and
rerouted 216 nets; no clock net had a moved cell, and the router changed the wires of 11 clock nets.

=================================== ============================= =============================
Flow extraction, slow corner        Run 023                       This run
=================================== ============================= =============================
Setup, func                         -0.452 ns, TNS -10.50         -0.414 ns, TNS -11.56
Worst endpoint                      u_regs.register_rdata_q[13]   u_synth.u_nco.phase_q[31]
Hold, fast                          +0.109 ns                     +0.109 ns
Slew, capacitance pins over         2, 1                          0, 2
clk_smp insertion, skew             2.058 ns, 0.350 ns            2.049 ns, 0.342 ns
=================================== ============================= =============================

The register read paths left the list of misses, and the worst is now the reset's fanout to the NCO
(``u_reset_sync.sync_q[1]`` through three fanout trees and the NCO's enable to ``u_synth.u_nco.phase_q[31]``,
6.8 ns of data path in buffers of 4 to 16), which neither sizing nor a buffer beside a driver shortens. The
total grew, so the patch gains 38 ps of worst slack for 1.06 ns more TNS. It stays out of the flow, and
no sign-off was run on this database. The two capacitance misses are SRAM outputs at the fast corner
(``A_DOUT[24]`` and ``A_DOUT[7]``, 0.07 pF against 0.064) on nets that the stage rerouted after its electrical
pass had read them.
