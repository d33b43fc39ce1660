011 Floorplan from the data flow, routed on the old wire model
==============================================================

The first layout of the new floorplan (specification, section Floorplan): delay lines and tables facing one
main band from a north row and a middle row, capture banks facing the estimator band from the south edge, the
opening at the middle row's west end. Same RTL and synthesis as run 010, stages run one by one in a
development build at 8 threads (6 for detailed routing); not a clean build and not signed off. The wire model
of the estimates was still the kit's LibreLane fit.

Flow figures (``reports/*_timing.txt``, ``*_clock_tree.txt``; ns, slow corner for setup, fast for hold)::

   stage   clk_smp setup     hold     clock tree (estimate before route)
   place   -0.105 (1 ep.)   +0.150
   cts     +0.033           +0.149    insertion 2.876, skew 0.414
   grt     +0.016           +0.081    no overflow on any layer (Metal2 46.6%, Metal3 45.3% used)
   route   -1.673 (TNS -32.8)  -0.085 insertion 3.419, skew 0.938 (extracted)

Against run 010 the floorplan took placement from -0.531 to -0.105 ns and global route from -0.266 to
+0.016 ns, with no overflow, 4.57 m of wire. Detailed routing still lost 1.7 ns of setup against the global
route, and the clock tree 0.54 ns of insertion and 0.52 ns of skew against its estimate. The routed paths no
longer cross a macro line. The loss is in the estimate itself: the wire model took Metal5 at half its
extracted capacitance (run 010 record, section "Global route against detailed route"), and the clock tree,
routed mostly on Metal4 and Metal5, moved most.

Fix for run 012: layer resistance and capacitance per corner from a fit to extracted nets. The report step
at the end of the route stage stopped on a script edited while the stage ran; the routed database and its
timing report were written before that.
