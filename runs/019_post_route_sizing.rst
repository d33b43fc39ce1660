019 Post-route sizing of electrical drivers, on run 016's routed database
=========================================================================

Run 016's clean build folder, with the checkout brought to commit a377869 (run 016's scripts and the
post-route stage's electrical sizing of commit 715d2e5), so that ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
found only the post-route stage's inputs changed and rebuilt from there: the post-route stage, revision B,
the views, then revision A's sign-off. Revision B's sign-off was stopped by hand once revision A's verdict
showed the fault below, and the build folder was given back run 016's outputs, which had been copied aside
before the run.

Post-route stage
----------------

The new step changed 65 drivers on the extracted wires (59 sized up, 34 of them registers taken from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, and 6 buffers put beside drivers without a larger cell). The stage
then removed the wires of 688 nets (run 016: 469), and the router changed the wires of 33 of the 1,383 clock
nets (run 016: 14). The flow's own extraction read setup -0.788 ns at the slow corner and 4 slew and 0
capacitance pins over (run 016: -0.530 ns, 33 and 54).

Revision A's sign-off (``--record``)
------------------------------------

SIGNOFF FAIL, 23 checks passed. Failed: routing, LVS and parasitics, all on 14 clock leaf nets that are open
(for example ``clknet_leaf_129_clk_smp_regs``: ``u_regs.env_rate_q[13]/CLK`` does not reach
``clkbuf_leaf_129_clk_smp_regs/X``). Open: slack (setup -0.788 ns at the slow corner in func, 69 endpoints, TNS
-12.62, ``u_estimator.u_fit_engine.state_q[0]`` to ``work_q[42]``; hold +0.387, +0.212 and +0.087 ns at the
slow, typical and fast corners in both modes), clocks (clock-pin slew 635 ps at three pins) and electrical
(4 slew pins at slow, on the net of ``_104121_`` across DL2, and one capacitance pin in shift). Fanout, DRC,
antennas, IR drop, equivalence and gate-level simulation passed.

Cause
-----

The open clock nets are the leaf nets of the resized registers. A ``sg13g2_sdfrbpq_2`` is wider than a
``sg13g2_sdfrbpq_1``, so the legalizer moved them, and their clock pins left the clock wires that the stage
keeps as routed; the stage removes the wires only of signal nets whose pins changed. The 4 slew pins that
remain are on a net that crossed DL2 only after the stage's own reroute, which the stage no longer reads.

Decision
--------

The flow keeps run 016's post-route stage (commit 86c023e), so that the release database is run 016's and
the checkout rebuilds it. The sizing step is kept on branch ``eco-sizing`` with registers buffered rather than
resized and left out of setup repair's resizing (commit a5b0760); its run is run 020.
