013 Clock tree trials on run 012's placement
===========================================

Trials of the clk_smp tree on run 012's placed database (fitted wire model), judged at the clock-tree stage
on placement estimates, each in a development build at 4 to 8 threads. None was routed.

=========================================================== ============== ========== ========================
Trial                                                       Insertion (ns) Skew (ns)  Note
=========================================================== ============== ========== ========================
Builder tree, gates delayed to the free registers (run 012) 2.290          0.327      routed: 3.706, 1.442
Builder's delay buffers taken out, branches set by timer    2.803          1.967      before balancing
clk_smp split into one branch per band, then the builder    about 5.5      (gates 5.4)
Split, builder with ``-delay_buffer_derate 0``              about 5.5      (gates 5.4) no change
Split, builder below the branches only (``-clk_nets``)      3.644          2.210      band nets left unbuilt
Builder tree with ``-obstruction_aware``                    2.290          0.327      no change
=========================================================== ============== ========== ========================

Run 012's routed tree lost most of its latency on two nets that join the bands across the middle row: the
net of ``clkbuf_2_2_0_clk_smp_regs`` (0.47 pF, 0.74 ns to ``clkbuf_3_5_0``) and the leaf net of
``clkbuf_7_87__f_clk_smp_regs`` (0.38 pF, 0.48 ns), both routed round the macros. Taking out the builder's
delay buffers left long unbuffered clock nets and made the gated branches later (2.7 ns without any delay
cells). Splitting clk_smp at the west opening gave each band a tree of its own, but the builder then padded
both to about 5.4 ns, and the derate option did not change that; given only the band nets, it built no tree
below them. The flow keeps the builder's single tree of run 012. Its crossings of the middle row are the open
cause of the clock-tree misses; a tree built for each band with its own balancing (an own trunk, as the
sign-off notes describe for -clk_nets with tap buffers placed by script) is the next step.
