028 A setup margin of 0.3 ns for the repair on global-route parasitics
======================================================================

Development build from run 027's clock-tree database (the same flow, with the estimate fix), the global-route,
route and post-route stages run by hand at 6 threads, with the global-route stage's two setup repairs given a
margin of 0.3 ns in place of the placement margin of 0.05 ns. The reason is run 027's loss of 0.55 ns
(route stage's extraction) between global route and the routed layout, and the net-by-net comparison in that
record: the routed wire capacitance of nets over 300 um was a median of 1.05 to 1.14 times, and a tenth of them
over 1.3 times, the global-route estimate; a gate of one drive strength on such a net loses 0.3 to 0.4 ns that
sizing after routing cannot win back.

==================================== ============ ============ ============
Figure (flow reports, slow, func)    Global route Routed       Post-route
==================================== ============ ============ ============
clk_smp setup WNS (ns), run 027      -0.023       -0.574       -0.870
clk_smp setup WNS (ns), this run     +0.136       -0.388       -0.386
clk_smp setup TNS (ns), run 027      -0.042       -5.18        -2.66
clk_smp setup TNS (ns), this run     0            -0.53        -0.68
Hold WNS at fast (ns), this run      +0.150       +0.090       +0.090
clk_smp insertion, skew (ns)                      2.218, 0.526 2.254, 0.519
Cell area (mm2), this run            1.686        1.686        1.687
==================================== ============ ============ ============

The first repair at global route inserted 282 buffers and resized 717 cells (it started from -2.355 ns, 1,186
endpoints, against the 0.3 ns margin, and ended at +0.074 ns with 41 endpoints inside the margin); the area grew
by 0.3%, global route had no overflow, and the stage took 9 minutes. The worst path after the post-route stage
is the register read multiplexer (``u_regs.word_hit_q[11]`` to ``u_regs.register_rdata_q[30]``, -0.386 ns);
the others over zero are the NCO's ``freq_q[31]`` (-0.074 ns) and the tracking loop's products (-0.070 ns).
On that path the nets over 250 um read 1.14 to 1.39 times their global-route capacitance after routing
(``wire28156``, 903 um: 189 fF at global route, 263 fF routed).

The margin is in the flow from commit fef364f (setting ``route.setup_margin_ns``). No sign-off was run on this
build.
