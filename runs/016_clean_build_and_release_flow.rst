016 Clean build to GDS, then make signoff with revision B and the views
=====================================================================

``make gds power-sources THREADS=8`` in a fresh clone of commit 15b40b0 with an empty build folder rebuilt
revision A from synthesis to GDS in 1 h 46 min 41 s (``/usr/bin/time``). Its stage figures equal run 015's,
which ran the same scripts stage by stage (placement +0.045 ns, clock tree 2.290 ns insertion and 0.327 ns
skew estimated, global route -0.292 ns with no overflow).

The clone was then brought to commit aadbe6a, which changes none of revision A's stage inputs, so
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt nothing of revision A and went on to revision B's ECO,
the views of both revisions, both sign-off runs side by side and the project's checks. That run was still
going when this record was written; its results are not in this record.
