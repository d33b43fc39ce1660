012 Fitted wire model, routed: the clock tree crosses the middle row
===================================================================

Run 011's floorplan and netlist, with the estimates' layer resistance and capacitance fitted to extracted
nets (``flow/rc.tcl``) and the sample input pins beside the estimator band. Stages one by one in a
development build at 8 threads (6 for clock tree and detailed routing); not a clean build, not signed off.

Flow figures (ns, slow corner for setup, fast for hold)::

   stage   clk_smp setup       hold      clock tree
   place   +0.045              +0.150
   cts     +0.024              +0.150    insertion 2.290, skew 0.327 (estimate)
   grt     -0.604 (TNS -23.2)  -0.016    no overflow; after repair -0.185, then hold buffers and antenna jumpers
   route   -0.859 (TNS -26.4)  -0.284    insertion 3.706, skew 1.442 (extracted); antennas 0 after 3 rounds

The fitted model brought global route and detailed route within 0.26 ns of each other (run 011: 1.69 ns).
Two faults remained. After the first repair at global route (-0.185 ns, 5 endpoints) the hold buffers and the
antenna repair's 72 layer jumpers left drivers with 4.1 ns of slew, such as ``_076690_`` (o21ai_1, 3.2 ns) in
the fit engine, and nothing repaired them again. The global-route stage now repairs slew, capacitance and
setup once more after the antennas. The clock tree read 1.4 ns of skew routed against 0.33 ns estimated. Its
latest sinks (``u_estimator.u_linear_fit.product_sum_q[19]``, 3.706 ns) hang from a branch that runs
between the bands four times::

   clkbuf_1_1_0  (1293, 635) main band
   clkbuf_2_2_0  (1487, 578) main band
   clkbuf_3_5_0  (1591, 408) estimator band
   clkbuf_4_10_0 (1557, 295) estimator band
   clkbuf_6_43_0 (1436, 431) estimator band
   clkbuf_7_87   (1431, 370) estimator band
   leaf_419      (1454, 616) main band

The builder balances one tree over the sinks of both bands without seeing that no vertical layer crosses the
middle row, so each such join is routed through the west opening (design review row 14). Fix: clk_smp is
split at the west opening into one branch for each band before the tree is built, and the two branches are
balanced by the timer.

Setup misses at route: capture bank 3's read register to ``u_regs.rsp_rdata_q[0]`` (-0.859 ns, the host read
path from the southeast bank to the register file) and the fit engine's divider (``den_q`` to ``work_q``,
-0.80 ns), both inside the estimator band and the register file.
