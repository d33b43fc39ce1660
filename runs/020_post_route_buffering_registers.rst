020 Post-route sizing with registers buffered, stopped by the global router
===========================================================================

Development build: a copy of run 016's build folder after run 019 (run 016's outputs restored, run 019's
intermediate post-route files in place), with the checkout at commit a5b0760 on branch ``eco-sizing``, so that
``make signoff THREADS=8`` rebuilt from the post-route stage. The stage's change against run 019: a register
whose output misses a slew or capacitance limit gets a buffer beside it instead of a larger register, and
setup repair in the stage may not resize registers (``set_dont_touch`` on them while it runs).

The stage changed 65 drivers: 34 registers got a buffer beside them, 25 other cells were sized up and 6
buffers were put beside cells without a larger size. Setup repair ended at -0.427 ns on its own view, as in
runs 016 and 019, hold repair at +0.100 ns with 142 buffers, and the stage removed the wires of 562 nets
(run 019: 688). The detailed route after it left 23 nets over the antenna rule, and the first round of
antenna repair inserted 46 diodes; its global route then stopped with GRT-0183 ("heap underflow during 3D
maze routing") on ``net26081``, from ``rebuffer26089`` at (1761, 416) um below DL2 to ``_077903_`` at
(1756, 590) um above it, one more net of the fit engine across the middle row. The make exited 2 after 19
minutes; nothing was extracted or signed off.

The trial is not in the release flow. It did not get as far as showing whether every clock wire stayed
connected (sign-off's routing and LVS checks read that; the stage's own check compares pin names, not places). Its flow change is
``runs/patches/020_post_route_buffering_registers.patch``.
It shows that the fit engine's nets across the middle row also reach the router's maze search in the
post-route stage. The same fault in the flow's earlier stages was met on a
clock net with a non-default rule; this net has none.
