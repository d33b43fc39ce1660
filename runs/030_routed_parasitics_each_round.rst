030 The post-route stage reads the routed parasitics again after each sizing round
==================================================================================

Development build: run 028's routed database and its extraction copied into an empty build folder, and the
post-route stage, its extraction and its report run by hand at 6 threads with the flow of commit 0bbede6 and
the change below. Run 027 found that the stage's setup repair judged its own resizes on placement estimates of
the nets at each resized cell (the resizer estimates them again after every change), and those replace the
extracted values; the path that it left as met read -0.870 ns once extracted.

The change: setup repair by sizing runs in rounds, and after each round the stage reads the routed extraction
(``7_route.spef`` at each corner) again, so that the next round starts from the routed values of every net that
kept its wire. Three rounds follow the first electrical repair, and two more follow the electrical steps that
add buffers. Each round's result on the routed parasitics is in the stage's log:

========================================== ============== ==============
Post-route stage, slow corner, func        WNS (ns)       TNS (ns)
========================================== ============== ==============
Start, routed extraction (run 028)         -1.006         298 endpoints
Setup round 1, read again                  -0.571         -1.67
Setup round 2                              -0.256         -0.73
Setup round 3                              -0.218         -0.56
After the electrical steps, round 1        -0.218         -0.39
Round 2                                    -0.218         -0.37
Extraction of the final database           -0.047         -0.084
========================================== ============== ==============

(The start figure is the resizer's own first line, after the stage's first electrical repair, where it counts
the endpoints that miss and no total; the rounds' lines are ``report_worst_slack`` and ``report_tns`` after each
read; the last line is the flow's extraction and report of the result, in which the rerouted nets read faster
than the stage's reading of them.) Against run 028's post-route stage on the same routed database: -0.386 ns and TNS -0.68 before,
-0.047 ns and TNS -0.084 now. The three endpoints left are the tracking loop's products
(``u_loop.gain_p_q[1]`` to ``u_loop.product_p_q[11]``, -0.047 ns), the NCO's ``freq_q[31]`` (-0.020 ns) and
``u_loop.product_s_q[14]`` (-0.018 ns). Hold +0.090 ns at fast; clk_smp insertion 2.254 ns and skew 0.519 ns
(the tree is run 028's; the router changed the wires of 10 of 1,138 clock nets, and no clock net's cell moved);
no slew or capacitance pin over its limit in the flow's report. The stage took 24 minutes at 6 threads. No
sign-off was run on this build.
