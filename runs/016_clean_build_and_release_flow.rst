016 Clean build to GDS, then make signoff with revision B and the views
=====================================================================

``make gds power-sources THREADS=8`` in a fresh clone of commit 15b40b0 with an empty build folder rebuilt
revision A from synthesis to GDS in 1 h 46 min 41 s (``/usr/bin/time``). Its stage figures equal run 015's,
which ran the same scripts stage by stage (placement +0.045 ns, clock tree 2.290 ns insertion and 0.327 ns
skew estimated, global route -0.292 ns with no overflow).

The clone was then brought to commit aadbe6a, which changes none of revision A's stage inputs, so
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt nothing of revision A and went on to revision B's ECO,
the views of both revisions, both sign-off runs side by side and the project's checks.

Revision A's sign-off (with ``--record``): SIGNOFF FAIL, 25 checks passed; open slack (setup -0.530 ns at
the slow corner in func, 54 endpoints, TNS -10.34, the same as run 015) and electrical; failed clocks
(clock-pin slew 664 ps at three pins) and antenna, the latter only because this commit's pending list still
held run 010's antenna row. ``make check-clock-tree`` on sign-off's parasitics: clk_smp insertion 3.656 ns and
skew 1.397 ns (FAIL against 3.0 and 0.6). ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-cases``,
``check-revb-latency`` (largest sink change 1.1 ps against 5 ps) and ``check-revb-port-flops`` passed.
``check-revb-pins`` and ``check-revb-cases`` passed; ``check-revb-clock-tree`` failed on revision A's tree
(3.656 ns, 1.397 ns), which the ECO leaves as it is. Revision B's sign-off run did not finish: it was killed
when the machine ran out of memory, with revision A's run and two runs of the development build going at the
same time (run 015's revision B run was killed the same way). ``make signoff`` exited 2 after 1:16:31.
``make signoff`` now runs the two sign-offs one after the other, and revision B's was started again alone,
``make signoff-revb THREADS=8 SIGNOFF_ARGS=--record`` in the same build folder.

Revision B's sign-off, run alone (39 min 54 s, with ``--record``): SIGNOFF FAIL, 26 checks passed, frozen,
equivalence against revision A's synthesized netlist, the bench and gate-level simulation on revision B's
netlist, DRC, LVS and IR drop among them. Open: slack (setup -0.530 ns at the slow corner in func, the same
paths as revision A's; hold passes at every corner in both modes) and electrical (revision A's pins). Failed:
clocks (revision A's clock-pin slew) and antenna, only because this commit's pending list still held the old
antenna row. Frozen figures: 33 cells added, 0 moved, 0 resized, 0 removed, 66 nets rerouted.

Slack by mode and corner, both revisions (ns)::

   mode   corner            setup A   setup B   hold A and B
   func   slow_1p08V_125C   -0.530    -0.530    +0.384
   func   typ_1p20V_25C     +1.920    +1.920    +0.209
   func   fast_1p32V_m40C   +3.220    +2.753    +0.096
   shift  slow_1p08V_125C   +3.803    +3.803    +0.384
   shift  typ_1p20V_25C     +5.001    +5.001    +0.209
   shift  fast_1p32V_m40C   +5.667    +5.667    +0.096


After the run
-------------

Run 016's databases are release 1.0's. At commit c356652, with the pending list that no longer holds run
010's antenna row, ``signoff run signoff/rengo_ire.toml --only antenna`` and the same for
``signoff/rengo_ire_revb.toml`` on this build folder both passed (43 s and 41 s, each with its own ``--out``),
and ``scripts/pin_order.py check`` on the views of both revisions passed (167 signal pins, 0 differences).
The integration notes' generated tables were written from these views with ``make integration-doc``'s
commands and the label "run 016".
