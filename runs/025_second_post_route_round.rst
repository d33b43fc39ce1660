025 A second post-route round on run 023's final database
==========================================================

Development build: run 023's final database and its flow extraction copied into an empty build folder, then a
second round of the post-route stage (``flow/close.tcl`` in ``runs/patches/025_second_post_route_round.patch``,
with run 024's slow-driver buffers) run by hand at 6 threads, with its extraction and report. The script reads the copy as
``final1/rengo_ire.odb`` and ``7_final1.spef.CORNER`` in the build folder, and its slew bound from
``CLOCK_PIN_BOUND`` (0.19 here). The round reads
the final wires instead of the routed ones, so the misses that the first round's reroute made (sign-off's two
slew pins, the SRAM output over its capacitance limit) are seen. It also puts an ``sg13g2_buf_16`` beside the
register clock pins over 0.19 ns of slew at the slow corner, which found the three capture read registers near
sign-off's bound (0.191 and 0.193 ns; 151.1 ps at the typical corner in sign-off), and routes those two clock
leaf nets again.

================================== ============================ ============================
Flow extraction, slow corner       Run 023                      This round
================================== ============================ ============================
Setup, func                        -0.452 ns, TNS -10.50        -0.771 ns, TNS -6.19
Worst endpoint                     u_regs.register_rdata_q[13]  u_regs.direct_gain_q[14]
Hold, fast                         +0.109 ns                    +0.104 ns
Slew, capacitance pins over        2, 1                         1 (SRAM input at 0.600 ns), 0
clk_smp insertion, skew            2.058 ns, 0.350 ns           2.182 ns, 0.475 ns
================================== ============================ ============================

The round buffered 11 slow drivers (the read multiplexer's among them) and cut the total, but its second
electrical repair, which follows setup repair, split the fanout of ``u_regs.access_wdata_q[14]`` into a chain
of six ``sg13g2_buf_1`` (1.2 ns the slowest), and nothing repaired setup after it: the register file's write
paths became the worst. The new clock buffer moved the capture registers' arrival later and raised the skew
figure by 0.125 ns. The round stays out of the flow; a later one needs setup repair after every step that adds
buffers, and a clock fix that splits the long leaf net at the clock-tree stage instead of adding delay after
routing. No sign-off was run on this database.
