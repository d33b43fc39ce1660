027 Placement estimates from the fitted wire model, and a second sizing round after routing
==========================================================================================

Development builds, commit 5ba3053 with the two changes below applied, build folders that started from run
023's synthesized netlist (same RTL and synthesis script), every stage from the floorplan on at 8 threads;
and, as 027e, the post-route stage alone on run 026's routed database and extraction at 6 threads.

Cause found
-----------

``flow/rc.tcl`` sets each layer's resistance and capacitance per corner from the fit to extracted nets (run
012), and then ``set_wire_rc -signal -layers {Metal2 Metal3}`` without ``-corner``. Read in OpenROAD's own
procedure, that form takes each layer's values from the technology LEF, not from the corner: every estimate
from placement (placement repair, the timing at the clock-tree stage, and the post-route stage's view of each
net that it changes) used 0.0925 fF/um and 0.515 ohm/um at every corner. Compared net by net on run 026's final
database (13,791 signal nets with a bounding box over 50 um, slow corner):

============================ ======================== ========================= ==========================
Nets by bounding box         Extracted / placement    Extracted / placement     Extracted / global route
                             estimate, as built       estimate, per corner      (per-corner layers)
============================ ======================== ========================= ==========================
50 to 100 um (5,828)         1.97                     1.17                      0.97
100 to 200 um (3,972)        1.98                     1.16                      1.02
200 to 300 um (1,730)        1.99                     1.17                      1.04
300 to 500 um (1,316)        2.09                     1.21                      1.08 (a tenth over 1.36)
500 to 800 um (683)          2.24                     1.29                      1.14 (a tenth over 1.38)
over 800 um (262)            2.02                     1.21                      1.05
============================ ======================== ========================= ==========================

(Medians of the wire-capacitance ratio. The global-route column reads run 026's global-route database against
its routed extraction.) The change: ``set_wire_rc`` once for each corner with ``-corner``.

The post-route stage also gets a second round of setup repair by sizing, after its electrical steps (run 025
found a setup miss that those steps made and nothing repaired).

Results
-------

027e, the post-route stage alone on run 026's routed database: setup at the slow corner in func from -0.401 ns
(TNS -1.72) to -0.223 ns (TNS -0.82) in the flow's extraction of the result; clk_smp insertion 2.224 ns and skew
0.512 ns (the tree is run 026's); hold +0.105 ns at fast; one capacitance pin 0.31 pF against 0.30 and four
fanout buffers at 9 against 8. The worst path is still ``u_synth.u_nco.freq_q[2]`` to ``freq_q[31]``, whose last
gate, an ``sg13g2_nor3_2`` at (563, 590) um, drives 606 um to the register at (1,168, 594) um: global placement
put ``freq_q[31]`` beside the tracking loop's error logic in the estimator band, which it also feeds.

027, every stage from the floorplan (flow reports, slow corner, func):

==================================== ============ ============ ============ ============ ============
Figure                               Placement    Clock tree   Global route Routed       Post-route
==================================== ============ ============ ============ ============ ============
clk_smp setup WNS (ns)               +0.041       +0.028       -0.023       -0.574       -0.870
clk_smp setup TNS (ns)               0            0            -0.042       -5.18        -2.66
Hold WNS at fast (ns)                +0.153       +0.150       +0.150       +0.085       +0.112
clk_smp insertion, skew (ns)                      2.109, 0.429              2.220, 0.530 2.243, 0.509
Cell area (mm2)                      1.614        1.675        1.684
==================================== ============ ============ ============ ============ ============

The routed column is the route stage's own extraction, without the slow corner's capacitance scale; timed on
the post-route stage's extraction (sign-off's rules and scales) the routed database reads -1.227 ns, TNS -52.1.
Global route had no overflow. Every worst path starts in a fanout tree of ``sg13g2_buf_1``: fanout repair built
5,512 of them (and 181 repair buffers of that size), and on routed wires each stage of such a tree took 0.7 to
1.2 ns; ``u_regs.word_hit_q[6]`` reaches the read multiplexer through four in a row (3.7 ns) before an
``sg13g2_a22oi_1`` that drives 196 fF (2.2 ns).

The post-route stage then reported +0.048 ns in its own view and the extraction of its result -0.870 ns. The
cause is in the stage: each cell that setup repair resizes makes the resizer estimate the nets at its pins
again, from placement, and those replace the extracted values. On the worst path it upsized one tree buffer to
``sg13g2_buf_2``, the estimates of the nets on both sides then read less than half their routed capacitance,
and the path looked met, so the other three ``sg13g2_buf_1`` were left. Run 030 reads the extracted values
again after each sizing round.

Neither build was signed off. The estimate fix and the second sizing round are in the flow from commit fef364f,
together with run 028's margin and the bar on ``sg13g2_buf_1`` in repair, which run 029 was the first to build
with.
