026 Buffers for the far sinks of wide clock leaf nets, from the clock-tree stage
================================================================================

Development build: run 023's build folder up to placement copied into an empty folder, then
``make build/rengo_ire/final/rengo_ire.odb THREADS=7`` from the clock-tree stage with
``runs/patches/026_wide_leaf_buffers.patch`` applied on commit db0dd7a. Run 023's clock-pin slew miss came from a
leaf net that the tree builder made at the clock-tree stage: ``clknet_5_28__leaf_u_estimator.u_capture.g_bank[0].u_ram.clk``
joined five capture read registers along y = 147 to 155 um from x = 1,149 to 2,092 um. After the builder, the
stage now sorts the register sinks of each clock net along its wider axis, groups them within 200 um, and puts
an ``sg13g2_buf_16`` at the centre of each group that lies away from the driver, before the band trees are
delayed to each other. It found six groups of one sink on four leaf nets of the capture tree (placement and
the tree are run 023's up to that point).

============================================ ====================== ======================
Flow figures, slow corner, func              Run 023                This run
============================================ ====================== ======================
clk_smp insertion, skew at the clock tree    1.719 ns, 0.177 ns     1.822 ns, 0.280 ns
Global route, stage end                      -0.023 ns              -0.091 ns, TNS -0.89
Routed                                       -0.651 ns, TNS -11.75  -0.450 ns, TNS -5.12
After the post-route stage                   -0.452 ns, TNS -10.50  -0.401 ns, TNS -1.72
Hold at fast after the post-route stage      +0.109 ns              +0.106 ns
Slew, capacitance pins over (flow)           2, 1                   0, 0
clk_smp insertion, skew (flow extraction)    2.058 ns, 0.350 ns     2.224 ns, 0.512 ns
============================================ ====================== ======================

The buffered sinks are now the latest (``g_bank[3].u_ram.rdata[21]`` at 2.224 ns), so the skew in the flow's
extraction rose by 0.16 ns, to within 0.04 ns of the run's aim of 0.55 ns. The worst setup path is the reset's
fanout to the NCO (``u_synth.u_nco.freq_q[31]``), as in run 023; the register read paths no longer miss. A
smaller buffer, or one placed halfway to the driver, would add less delay to those sinks.

Sign-off on this build folder, ``signoff run signoff/rengo_ire.toml --only
routing,antenna,parasitics,electrical,slack,clocks,lvs,equiv`` (its own ``--out``; DRC, power, IR, the bench,
gate-level simulation and revision B were not run): clocks pass in full, clock-pin slew included (the item
failed only because the pending row ``rengo_ire:clocks`` had nothing left under it); setup -0.401 ns at the slow
corner in func, 14 of 12,630 endpoints, TNS -1.72 (``u_synth.u_nco.freq_q[2]`` to ``u_synth.u_nco.freq_q[31]``);
electrical open on one pin, ``fanout24376/X`` at 379.4 fF in shift (limit 300), with no slew miss; routing,
antenna, parasitics, LVS and equivalence pass. ``make check-clock-tree`` on those parasitics: clk_smp insertion
2.118 ns and skew 0.488 ns, hclk 0.479 ns and 0.015 ns (PASS).

The change is in the flow since the commit that adds this record; no clean build has been run with it, so
release 1.1 (run 023) is still built by the flow of commit 68d9fab.
