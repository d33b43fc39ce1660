010 Keep-out under DL0, port buffers, clean rebuild and whole sign-off
======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit dfb87f9 with an empty build
folder: synthesis, floorplan, placement, clock tree, routing, post-route repair, GDS, the whole
``signoff run`` with ``--record``, then ``check-clock-tree``, ``check-scan``, ``check-reset``,
``check-floorplan`` and ``check-cases``. Wall time 1 h 56 min 32 s (``/usr/bin/time``). RTL of commit a86b3c1, frozen.

What changed against run 009
----------------------------

- A placement keep-out in the spine place under DL0, which holds no SRAM.
- Every port gets a x4 buffer at placement; setup repair runs without buffer removal in every stage.
- Post-route repair: no gate delay changes, setup repair by sizing only, hold margin 0.1 ns.

Flow figures (``reports/*_timing.txt``, ``*_clock_tree.txt``; ns, slow corner for setup, fast for hold)::

   place  clk_smp setup -0.531 (TNS -4.15), hold +0.153 (estimate; bridge request enable to host_addr_q)
   cts    clk_smp setup -0.650 (TNS -3.18), hold +0.107; insertion 2.695, skew 0.385 (estimate)
   grt    clk_smp setup -0.266 (TNS -1.52), hold +0.097, no overflow; 0 hold misses in both modes
   route  clk_smp setup -1.029 (TNS -13.16), hold +0.043; insertion 3.032, skew 0.624 (extracted)
   eco    clk_smp setup -1.028 (TNS -19.39), hold +0.005, 0 hold misses in both modes at three corners;
          insertion 3.126, skew 0.675; hclk setup +3.030, insertion 0.507, skew 0.011

Against run 009 the keep-out took routed setup from -1.449 to -1.029 ns and routed skew from 0.805 to
0.624 ns, and the post-route repair no longer loses setup (-1.029 before, -1.028 after) while it mends hold
(33 buffers, against 616). Its reroute of the clock trunk still adds about 0.1 ns of insertion and 0.05 ns
of skew.

Sign-off (``build/signoff/rengo_ire/report.json``, run with ``--record``): SIGNOFF FAIL. Pass: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing (0 violations), power (74.1 mW), IR drop (0.17%, 1.8 mV), DRC, LVS, corners, parasitics, clocks
(clock-pin slew 72.0 ps at typical, port skew within bounds), sdc, constrained, exceptions, goals; record
wrote ``runs/signoff.csv``. Slack by mode and corner (ns)::

   mode   corner            setup     hold
   func   slow_1p08V_125C   -1.028    +0.218
   func   typ_1p20V_25C     +2.223    +0.071
   func   fast_1p32V_m40C   +3.061    +0.005
   shift  slow_1p08V_125C   +4.029    +0.218
   shift  typ_1p20V_25C     +5.146    +0.071
   shift  fast_1p32V_m40C   +5.764    +0.005

Failed or open::

   slack       setup/func/slow -1.028 ns, g_echo[0].u_echo.delay_in_q[6] to u_rotator.echo_i[11]; 38 endpoints, TNS -19.39
   electrical  18 slew pins over at slow (_064928_/B 2.81 ns, limit 2.507); 30 capacitance pins (_064927_/X 439 fF, limit 300)
   antenna     1 net: clknet_1_0_0_u_estimator.u_capture.g_bank[0].u_ram.clk on Metal3 at bank 1's A_CLK, ratio 720.7 (limit 200)

``make check-clock-tree``: clk_smp insertion 2.977 ns (target 3.0, met), skew 0.643 ns (target 0.6, open);
hclk 0.483 ns and 0.010 ns. ``check-scan``, ``check-reset``, ``check-floorplan`` and ``check-cases`` passed.
Die 2,234.4 x 1,398.6 um, die_area_um2 3,125,031.8; cell area 1.081 mm2; power 74.1 mW.

Open causes: the setup misses lie on channel nets routed round the spine (delay-line side to rotator); the
electrical misses are drivers of such nets; the antenna is on a capture-SRAM clock branch that the
post-route stage did not rerun diodes for in sign-off's reading, and the flow's own antenna check passed it.

Global route against detailed route, read after the run
-------------------------------------------------------

The five long nets of the worst path (``g_echo[0].u_echo.delay_in_q[6]`` to ``u_rotator.echo_i[11]``) were
compared between the global route (guides in ``6_1_grt.odb``) and the detailed route (``6_route.odb``).
Lengths in um; the spine gap between DL0 and DL1 is x = 992.3 to 1012.3::

   net        driver    GR total  DR total  GR M2/M3/M4/M5         crossing of the spine
   _013684_   nand4_1   619       607       158/252/166/43         Metal4 in the gap, both routes
   net20618   buf_8     950       965       108/0/353/490          Metal2 in the gap, both routes
   _003278_   nor3_2    576       586       0/0/14/562             none (Metal5, 60 um north of DL1)
   net29007   buf_16    540       528       0/144/324/72           Metal4 in the gap, both routes
   net20626   buf_8     324       332       0/0/122/202            none (south of DL2)

The global router counts no Metal2, Metal3 or Metal4 capacity over the SRAMs (usage equals capacity in every
macro gcell, and no guide enters a macro), and the same 36 nets use the gap in both routes. The routes agree
within 3%. The miss lies in the estimate's wire capacitance: the flow took Metal5 at 0.086 fF/um from the kit's
LibreLane fit, while extraction gives 0.185 fF/um at the slow corner. ``_003278_`` (96% Metal5) reads 56 fF
estimated and 115 fF extracted, and its nor3_2 stage 0.49 and 0.92 ns; ``_013684_`` reads 113 and 142 fF, 1.73
and 2.12 ns. These two stages account for 0.82 of the 0.97 ns that the path loses. With all four layers at
their extracted values, the global-route estimate of this database reads -1.39 ns instead of -0.27 ns.

Corrections to the text above. The -0.266 ns at global route and -1.029 ns routed are on
``u_regs.rsp_rdata_q`` (capture read data); the echo path read -0.055 ns at global route. Its nets cross the
spine through the gap in both routes or do not cross it, so "routed round the spine" does not describe them.
The flow's own antenna check did not pass the capture clock net: the post-route stage's three rounds left it
over the rule (``reports/7_antenna.txt`` equals sign-off's report) and the stage wrote the layout without
saying so. That net carried the trunk's non-default rule, so the post-route stage routed it again on the
signal layers: 357 um of Metal3 reach bank 1's ``A_CLK`` before any Metal4, and its four diodes join it only
through Metal4.
