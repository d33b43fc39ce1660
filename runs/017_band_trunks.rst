017 Clock tree: a trunk and a tap for each logic band
=====================================================

Development build on run 016's placed database (``build/dev13``, a copy of run 016's files up to
``4_place.odb``), clock-tree stage of commit 715d2e5 run by hand at 8 threads (``BUILD=build/dev13 openroad
flow/cts.tcl``), then ``flow/clock_probe.tcl`` at 4 threads, which routes the database globally without repair
and times the tree on global-route parasitics. The same probe was run on run 016's own clock-tree database for
comparison. Nothing of this build was routed in detail; the clean build of the same scripts is run 018.

Cause of run 013's unbuilt band trees
-------------------------------------

The builder skips a net whose driver is a clock buffer made by a timing repair (warning CTS-0105, "already has
clock buffer"), and insert_buffer marks its cells so. Run 013's band buffers were such cells, so the builder
found their nets and built nothing below them. The taps are now marked as netlist cells before the builder
runs, and both band nets are built (CTS-0010: 1,976 sinks on the estimator band's tap, 2,073 on the main
band's).

The tree
--------

The port drives a root buffer beside it at the southwest corner. Its trunk runs north through the west
opening, where no macro blocks a vertical layer, with a repeater every 300 um, to one driver for each band at
the band's middle. Each band's driver feeds the band's tap (the band's registers and SRAM clock pins) and a
feeder beside the band's clock gates (three echo gates in the main band, the capture gate in the estimator
band). The builder is given only the two tap nets, the four gated nets and hclk, with ``-no_insertion_delay``,
so that it does not pad the registers to the SRAMs' own clock insertion delay: in run 016 that padding was a
chain of five delay buffers (1.06 ns at the slow corner) ahead of every free register, while the SRAM read
paths it serves have 1.046 ns of slack with ideal clocks. The timer then delays each group (a band's free
registers, a gate's registers) to the latest group's mean arrival with delay cells ahead of its tap or gate:
three on the estimator band's tap, four on the capture gate, none elsewhere.

=============================================== ============== ========= =================================
clk_smp at the slow corner, late arrivals       Insertion (ns) Skew (ns) Basis
=============================================== ============== ========= =================================
Run 016's single tree, placement estimate       2.290          0.327     clock-tree stage report
Run 016's single tree, global-route parasitics  3.482          1.131     probe on run 016's ``5_cts.odb``
Run 016's single tree, routed                   3.656          1.397     sign-off parasitics, run 016
Band trunks, placement estimate                 1.776          0.231     clock-tree stage report
Band trunks, global-route parasitics            1.994          0.227     probe on ``build/dev13/5_cts.odb``
=============================================== ============== ========= =================================

The probe reads the old tree within 0.2 ns of its routed insertion and 0.27 ns of its routed skew, so it sees
most of the routing round the middle row that the placement estimate misses. On the band trunks the probe and
the estimate agree within 0.22 ns. On global-route parasitics the SRAM clock pins arrive at 1.81 to 1.99 ns
against a register mean of 1.94 ns (run 016's tree: 2.44 to 3.38 ns against 2.74). hclk is unchanged
(0.568 ns insertion, 0.006 ns skew on the probe).

Setup at the slow corner after the clock-tree stage's repair, placement estimates: +0.070 ns (run 016:
+0.024 ns); hold +0.372 ns at slow and +0.149 ns at fast in func (run 016: +0.370, +0.150).

Electrical sizing on extracted wires
------------------------------------

The post-route stage's new step (size up the driver of each slew or capacitance miss that the extracted
wires still show, or put a buffer beside a driver whose function has no larger cell) was run alone on run 016's
routed database with its extracted parasitics, outside the flow: 67 drivers were sized up (sg13g2_buf_1 fanout
buffers of the scan-enable tree to sg13g2_buf_2, register outputs to sg13g2_sdfrbpq_2 and others) and seven
buffers were put beside drivers without a larger cell; the misses fell from 114 pins (53 slew, 61
capacitance, as run 016 routed them, before its post-route repair) to 8, and the 8 are the
drivers given a buffer, whose pins the timer still reads with the old extracted wire until the net is routed
and extracted again.
