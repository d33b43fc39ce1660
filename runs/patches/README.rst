Trial patches
=============

The flow changes of development runs that are not in the release flow, each written by ``git diff`` from
commit 86c023e (the release flow) to the trial's branch head, over ``flow/`` only:

- ``021_estimator_region.patch``: ``git diff 86c023e estimator-region -- flow`` (branch head 481963c). The
  estimator's logic held in the estimator band for global placement, the band trunks of commit 715d2e5, and
  the global-route stage's congestion report name substituted.
- ``020_post_route_buffering_registers.patch``: ``git diff 86c023e eco-sizing -- flow`` (branch head
  a5b0760). Post-route sizing of electrical drivers, registers buffered and not resized.

Apply one with ``git apply runs/patches/NAME.patch`` on the release commit to repeat its run.
