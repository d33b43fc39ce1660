015 Second repair round at global route, routed and signed off (development build)
================================================================================

Run 012's placement and clock tree, with the global-route stage's second round of slew, capacitance and setup
repair after the antenna jumpers, then detailed routing, the post-route stage that leaves every clock wire as
routed, and sign-off of both revisions. Stages one by one in a development build (6 threads for clock tree,
global and detailed routing and the post-route stage, sign-off with ``-j 4``), with the scripts of commit
15b40b0 and revision B's of the commit after it; not a clean build.

Flow figures (ns, slow corner for setup, fast for hold)::

   stage   clk_smp setup        hold      clock tree (flow extraction after route)
   grt     -0.292 (TNS -1.25)   -0.016    no overflow; run 012 -0.604 (TNS -23.2)
   route   -0.458 (TNS -6.30)   -0.234    insertion 3.622, skew 1.333; 0 antenna nets after 2 rounds
   eco     -0.530 (TNS -10.34)  +0.096    insertion 3.839, skew 1.467; 0 hold misses in both modes at
                                          three corners; 14 of 1,383 clock nets had wires changed by the router

The second round took global-route setup from -0.604 to -0.292 ns, and the fitted wire model kept detailed
routing within 0.17 ns of it (run 010: 0.76 ns, run 011: 1.69 ns). The post-route stage mended hold with 333
cells and left every clock net's wiring to the routing stage except 14 leaf nets that the router moved.

The worst paths are the fit engine's divide step inside the estimator band (``u_fit_engine.den_q[16]`` or
``state_q[0]`` to ``work_q[58]``, -0.53 ns). Their launch clock comes through a branch of the single clk_smp tree
that crosses the middle row twice (run 012 record), and the clock tree's skew of 1.47 ns, not the data path,
decides them. Slew stays over the limit on one net of the fit engine (``fanout24233`` to four fanout buffers and
four antenna diodes, 3.97 ns against 2.51), which neither repair round changed.

Layout pictures: ``runs/images/placed_015.png`` and ``runs/images/routed_015.png``.

Sign-off of revision A (``signoff run`` with ``-j 4``, no ``--record``): SIGNOFF FAIL. 25 checks pass, among
them DRC, LVS, IR drop, routing, grid, equivalence, the RTL check, bench, coverage, mutants and gate-level
simulation. Open: setup -0.530 ns at the slow corner in func (54 of 12,630 endpoints, TNS -10.34), and slew
on 33 and capacitance on 54 pins at slow. Failed: clock-pin slew at the typical corner (664.4 ps at
``u_estimator.start_delay_q[1]/CLK``, 3 of 6,107 pins over 150 ps), the antenna check only because the
pending list still held run 010's antenna row (no antenna miss remains), and the record of figures, which
differ from run 010's. Hold passes in both modes at every corner.

Revision B (``make revb`` commands on this database): 33 port buffers added, no cell moved or resized, 66
nets routed again and no clock net changed; port slack from the ECO's own timing at slow: DAC output +1.97 ns
(budget 3.6 ns), sample input +2.14 ns (budget 3.2 ns).
