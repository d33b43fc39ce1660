005 Clock tree: buffer distance against insertion delay
=======================================================

The first clock tree on the placed database of run 004 (``flow/cts.tcl``, buffers every 100 um, leaf
clusters of 8 within 50 um, each gate's branch delayed to the mean arrival of the free registers) met
the skew target but not the insertion target (``reports/5_cts_clock_tree.txt``)::

   clock_tree: clk_smp   5901 registers  insertion 3.311 ns  skew 0.417 ns  earliest 2.895 ns (late)
   clock_tree: hclk        90 registers  insertion 0.481 ns  skew 0.006 ns  earliest 0.475 ns (late)

The builder put 13 to 14 buffers on each path from the southwest entry, because a buffer every 100 um
along up to 3.2 mm of trunk and branches is more than the wide Metal4 and Metal5 trunk needs. Two trial
trees on the same database, with only the buffer distance changed (builds ``cts-distance-200`` and
``cts-distance-250``, 4 threads):

============================== ========== ========== ==========
Figure, slow corner            100 um     200 um     250 um
============================== ========== ========== ==========
clk_smp insertion (ns)         3.311      2.975      2.677
clk_smp skew (ns)              0.417      0.457      0.463
Setup WNS after repair (ns)    +0.043     -0.048     +0.027
Hold WNS, fast corner (ns)     +0.009     +0.019     +0.017
Worst register clock-pin slew  0.31       0.30       0.32
Worst clock-network slew (ns)  0.31       0.32       0.62
============================== ========== ========== ==========

The flow now uses 250 um, which leaves 0.32 ns of margin on the 3.0 ns insertion target and 0.14 ns
on the 0.6 ns skew target before routing. The 0.62 ns slew is at the output of the channel 1 clock
gate, whose x1 cell drives a long net to its first buffer; it is within the cells' Liberty limits but
is the first place to look if the typical-corner clock slew check fails. The gate branches landed
within 0.06 ns of the free registers' mean arrival (2.45 ns) with 0 to 3 delay buffers each.
