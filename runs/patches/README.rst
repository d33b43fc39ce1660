Trial patches
=============

The flow changes of development runs, each written by ``git diff`` over ``flow/`` only:

- ``021_estimator_region.patch``: ``git diff 86c023e estimator-region -- flow`` (branch head 481963c). The
  estimator's logic held in the estimator band for global placement, the band trunks of commit 715d2e5, and
  the global-route stage's congestion report name substituted. In the flow since commit 68d9fab, with run
  022's changes.
- ``020_post_route_buffering_registers.patch``: ``git diff 86c023e eco-sizing -- flow`` (branch head
  a5b0760). Post-route sizing of electrical drivers, registers buffered and not resized. In the flow since
  commit 68d9fab, with the register cells barred from every repair step.
- ``024_slow_driver_buffers.patch``: ``git diff 68d9fab -- flow/eco.tcl`` on the working tree of run 024.
  A buffer beside each slow driver without a larger size on the setup misses, ahead of setup repair in the
  post-route stage. Not in the flow.
- ``025_second_post_route_round.patch``: run 024's change, and a new ``flow/close.tcl``, a second round of the
  post-route stage on the final database and its extraction, with clock-pin slew buffers. Not in the flow.

- ``026_wide_leaf_buffers.patch``: ``git diff -- flow`` on commit db0dd7a in run 026's checkout. A buffer for
  each far group of sinks on a clock leaf net wider than 200 um, at the clock-tree stage. In the flow since
  the commit that adds run 026's record.

Apply 020 or 021 with ``git apply`` on commit 86c023e, and 024 or 025 on commit 68d9fab, to repeat its run.
