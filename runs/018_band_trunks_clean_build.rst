018 Clean build with the band trunks, stopped at global route
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 715d2e5 (the band trunks of run
017 and the post-route stage's electrical sizing) with an empty build folder. Synthesis, floorplan and
placement repeated run 016's, and the clock-tree stage repeated run 017's to the last figure (1.776 ns
insertion and 0.231 ns skew estimated, setup +0.070 ns at the slow corner). The global-route stage stopped
after 32 minutes and the make exited 2; nothing was routed in detail.

Global-route stage, slow corner, func
-------------------------------------

============================================= ============ ============ ===================================
Step                                          WNS (ns)     Endpoints    Worst endpoint
============================================= ============ ============ ===================================
First round, before setup repair              -6.038       1,416        ``u_estimator.u_fit_engine.carry_q[42]``
First round, after setup repair               -1.855       565          same
Second round, before setup repair             -1.545       580          ``u_estimator.u_fit_engine.work_q[43]``
Run 016, first round, after setup repair      -0.185       5            ``u_estimator.u_fit_engine.work_q[46]``
============================================= ============ ============ ===================================

The second round's setup repair inserted buffers around the fit engine, and the incremental global route
that followed found overflow. It then tried to write its congestion markers to the file named in the stage's
first global route, which the stage gives inside braces, so the name reached the router as the unsubstituted
text ``$reports/6_grt_congestion.rpt``, and the stage stopped (ODB-0269). The first global route had no
overflow (27.3% usage, none over on any layer), so that name had not been used before.

Cause
-----

The worst path runs from ``u_estimator.u_fit_engine.state_q[0]`` at (1592, 284) um in the estimator band to
``carry_q[42]`` at (1686, 586) um, just above DL2 in the main band, through two nets that join cells on both
sides of DL2: ``_028244_`` from ``_084869_`` at (1647, 416) to ``fanout18573`` at (1663, 601), 0.486 pF and
1.82 ns, and ``_028412_`` from ``_085057_`` at (1859, 416) to ``_085058_`` at (1699, 582), 0.195 pF and 2.06 ns,
both routed round the middle row. The placer keeps the fit engine in the estimator band and the linear fit in
the main band, and splits some of the fit engine's registers (95 of 535 in the main band) across the row:
377 signal nets join cells below and above the middle row with every pin east of the west opening, spread from
x = 600 to 1,900 um, against two 20 um gaps between its macros. Run 016 had the same two nets at the same
places; its repair sized ``fanout18573`` to ``sg13g2_buf_16`` and ``_085057_`` to ``sg13g2_a21oi_2`` and reached
-0.185 ns. With the band trunks the path also launches on the estimator band's tree (1.95 ns) and captures on
the main band's (1.75 ns), and the repair did not get past the two nets. The setup misses of every run since
run 011 are on such fit-engine paths; the clock tree decides how far the repair gets, not whether they exist.

Decision
--------

The flow goes back to run 016's single tree (commit a377869) and keeps the post-route stage's sizing, whose
run is run 019. The band trunks give the clock targets with room on global-route parasitics (run 017), but they
need the estimator's logic kept to one side of the middle row, or vertical channels through the row sized to
the 377 crossing nets, before the global-route stage can close; that is a floorplan change with its own review.
The stage's congestion report name is a separate fault, listed in the README.
