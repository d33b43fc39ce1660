022 The result snapshot held with the estimator, the loop's correction registers left free
==========================================================================================

Development builds, four placement probes from global placement to the end of the global-route stage at 5 to 7
threads, each on run 021's synthesis, floorplan and power grid, then the post-route stage alone on run 021's
routed database. Run 021's routed and signed-off misses were all on the register file's result snapshot
(``u_regs.res_start_freq_q[8]`` at -0.688 ns routed): the snapshot's registers sat above the middle row, the
fit engine's results came from below it, and the write-enable fanout took them round the row's west end and
back (``_083197_`` at (1172, 427) um, buffers at (658, 431) and (727, 798) um, ``_083198_`` at (1178, 620) um).

Probes
------

Each probe adds ``u_regs.res_`` to the units that global placement holds in the estimator band. Probes b and c
leave a cone gate free when it also drives a cell outside the hold (18 gates); probes c and d leave the loop's
correction registers free, so that they sit beside the NCO, whose one-cycle accumulate they feed.

================================================ ======== ======== ======== ======== ========
Figure                                           Run 021  a        b        c        d
================================================ ======== ======== ======== ======== ========
Shared cone gates left free                      no       no       yes      yes      no
Correction registers left free                   no       no       no       yes      yes
Cells held in the band                           13,545   13,989   13,971   13,899   13,917
Global route, first round, before repair (ns)    -4.483   -3.532   -3.464   -3.007   -3.882
Global route, first round, after repair (ns)     +0.050   +0.052   +0.051   +0.004   -0.318
Global route, stage end, slow, func (ns)         +0.049   +0.050   +0.050   -0.023   +0.047
Hold at the stage end, fast (ns)                 +0.150   +0.150   +0.050   +0.084   +0.150
Global-route overflow, usage                     0, 30.4% 0, 32.4% 0, 31.5% 0, 31.3% 0, 31.6%
Nets between the bands, all / east of opening    407/264           446/303  435/290  445/290
================================================ ======== ======== ======== ======== ========

The first round in probe a began on the NCO's accumulate (``u_synth.u_nco.freq_q[4]``), fed by the correction
registers held in the estimator band; with them free (probe c) the worst start fell to -3.007 ns. Probe c's one
miss at the stage end is inside the estimator band (``u_estimator.u_lag_product.prod_im[1]`` to
``u_estimator.u_cordic.stage_q[62]``, -0.023 ns). After global route in probe b, 43.1% of the estimator band's
row area holds cells (run 016: 47.5%) and 48.7% above the middle row. The snapshot adds about 40 nets between
the bands (its reads), none of them per-sample. Probe a's crossing count was not taken before its build folder
was reused for probe d.

Probe c's rule (shared gates free, correction registers free) went into the flow at commit 68d9fab; the
figures of a and d are as close, and the choice follows the causes above, not a margin between them. The
floorplan check's new rule passes on all four probes and fails on run 016's placement (388 of 1,448 registers
outside the band).

.. image:: images/placed_022.png

Probe c's placement (``reports/4_place.png``).

Post-route stage on run 021's routed database
---------------------------------------------

The stage of commit 68d9fab, less its SRAM-output buffering, run alone on run 021's ``6_route.odb`` and its
extraction at 4 threads. A first try with ``set_dont_touch`` on the registers stopped in ``repair_design``
(RSZ-3006, a buffer ahead of a register's scan input); the stage now bars the register cells instead. It sized
or buffered 36 drivers, left 90 cells free for legalization and rerouted 186 nets; no clock net had a moved cell,
and the router changed the wires of 9 clock nets. Antennas were 0 after two repair rounds.

Its flow extraction (slow corner, func), against run 021's post-route stage on the same routed database:

========================================= ====================== ======================
Figure                                    Run 021                This stage
========================================= ====================== ======================
Setup                                     -0.574 ns, TNS -2.81   -0.220 ns, TNS -0.82
Hold, fast                                +0.117 ns              +0.117 ns
Slew, capacitance, fanout pins over       26, 23, 2              0, 3, 5
clk_smp insertion, skew                   2.004 ns, 0.311 ns     2.004 ns, 0.311 ns
========================================= ====================== ======================

The three capacitance misses are SRAM outputs at the fast corner (``g_bank[2]`` ``A_DOUT[16]``, 0.09 pF against
0.064), which this version of the stage left alone; the stage now buffers them at the pin. The five fanout
misses are buffers that drive 9 to 15 loads; run 021's sign-off did not count the two such pins of its own
flow report among its misses. The remaining setup misses are the result snapshot's, whose placement this
database still has. No sign-off was run on this database.
