009 Four capture SRAMs in the north row, whole sign-off
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit 47e01c4, stopped once in the clock-tree stage, taken to
commit 62a71f7 (which changed only the clock-tree and later stage scripts) and run on from there: synthesis to
placement took 9 minutes, the rest 1 h 48 min (``/usr/bin/time``, peak 6.3 GB), sign-off's own run included.
Same RTL as run 007 (commit a86b3c1); first run with the flow reading sign-off's cell timing views.

What changed against run 007
----------------------------

- Floorplan: all four capture SRAMs in the north row, DL0 and DL1 facing the upper band, DL2 under DL1; the
  place under DL0 open.
- Clock tree: nets over the fanout limit split (the hclk root drove 16); repair-buffer chains packed in series
  removed after the tree's repair (71 buffers of a 40-deep chain on an NCO counter path, -0.94 to +0.01 ns).
- Post-route stage: delay cells ahead of late gated branches removed on extracted delays, a buffer at each
  clock pin over 0.2 ns of slew at slow, hold margin 0.2 ns.

Flow figures (``reports/*_timing.txt``; ns, slow corner for setup)::

   place  clk_smp setup +0.030 (estimate)
   cts    clk_smp setup +0.012, hold fast +0.113; insertion 2.643, skew 0.366 (estimate)
   grt    clk_smp setup -0.057 (2 endpoints), hold 0 misses in both modes at three corners, no overflow
   route  clk_smp setup -1.449 (TNS -43.6), hold fast -0.150; insertion 3.140, skew 0.805 (extracted)
   eco    clk_smp setup -2.952 (TNS -156.1), hold fast -0.291; insertion 3.632, skew 1.259; 616 hold buffers

Sign-off (``build/signoff/rengo_ire/report.json``): SIGNOFF FAIL. Pass: lock, design, bench, coverage
(lines 99.8%, branches 99.5%), mutants (100%), gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing (0 violations), antenna, power (74.5 mW), IR drop (0.16%, 1.8 mV), DRC, LVS, corners,
parasitics, sdc, constrained, exceptions, goals. Clock-pin slew now passes (78.7 ps at typical, limit 150),
and the clocks check failed only on its stale pending row. Open or failed::

   slack       setup/func/slow  -2.952 ns, g_echo[1].u_echo.delay_in_q[2] to u_rotator.echo_i[10]; 124 endpoints
               hold/func/fast   -0.291 ns, g_echo[0].u_echo.delay_in_q[5] to fill_q[8]; 81 endpoints (same in shift)
   electrical  6 slew pins over at slow (DL1 A_DIN[7] 0.94 ns, limit 0.595); 27 capacitance pins (378 fF, limit 300);
               port_buffers: 11 AHB inputs meet logic with no buffer
   record      no row yet

``make check-clock-tree``: clk_smp insertion 3.459 ns, skew 1.199 ns (fail); hclk 0.51 ns, 0.02 ns.
``check-scan``, ``check-reset``, ``check-floorplan`` and ``check-cases`` passed.

Worst setup path, sign-off's report at slow (clock tree lines left out)::

   2.6223 ^ g_echo[1].u_echo.delay_in_q[2]/CLK
   3.6717 ^ g_echo[1].u_echo.delay_in_q[2]/Q (sdfrbpq_2)   391 fF
   5.3100 ^ rebuffer28066/X (buf_1)                        312 fF
   7.9850 ^ _065990_/Y (nor3_2)                            145 fF
   9.0171 v _065992_/Y (a21oi_2)                            99 fF
  11.7836 ^ g_echo[1].u_echo.u_rotator.echo_i[10]/D
   captured at 9.417 behind channel 1's clock gate; slack -2.952

Diagnosis, from the reports and the layout:

- Nets that cross the SRAM spine are routed round its ends. The placer and the global-route estimate take the
  straight path, so the repair before routing met setup, and detailed routing lost 1.4 ns.
- The open place under DL0 drew part of channel 0 there, across DL0 from the rest of it: a 1.2 mm net gave
  one gate 3.5 ns, and the channel's clock leaves on the far side came up to 1 ns late.
- The post-route repair made setup worse: its buffers, placed on the straight line between pins, were routed
  round the spine too (a buf_1 driving 312 fF above). Removing gate delay cells on the extracted delays moved
  the gated branches more than estimated once the trunk was routed again, and 616 hold buffers at a 0.2 ns
  margin still left 0.29 ns misses.
- Repair removed the hold delay cells in front of 11 AHB inputs, and no port buffer stood there.

These decided the changes of commit 4d03582: a keep-out in the empty spine place, size-only setup repair after
routing, no gate delay changes after routing, hold margin 0.1 ns, and a x4 buffer at every port, with setup
repair run without buffer removal in every stage (commit that follows it).
