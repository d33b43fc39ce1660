004 Placement at N = 3 meets timing
===================================

``make place THREADS=8`` at ``ECHO_CHANNELS`` = 3 with the synthesis of run 003. Three rounds, each
from synthesis, with the fixes that the worst paths of the round before called for.

Round 1 (build ``place-first``): clk_smp WNS -0.690 ns, TNS -1.76 ns at the slow corner. Only five
endpoints missed. The register file's read mux ran from registers spread over the die, where each
setting sits near its user, into one response register (6.93 ns of arrival, three weak gates driving
long wires); and the loop's gains came straight from the register file into the loop's multipliers.
Two delay-line SRAM pins broke their 0.6 ns slew limit: their write enable was the reset net.

Fix: the read mux is registered in two halves at the edge at which it was sampled before, so only the
answer comes one cycle later; the loop copies its gains into local registers; the delay line's write
enable comes from a local register.

Round 2 (build ``place-registered-readmux``): WNS -0.119 ns, TNS -1.26 ns. The RTL then took two functional fixes from the
bench (the quadrant and code negations in turn; the bridge answer on a reset), and the next full run
gave -0.847 ns, from ``u_regs.ch_delay_a`` to ``g_echo[0].u_echo.fill_q``::

   0.488    0.488 v u_regs.ch_delay_a[4]/Q (sg13g2_sdfrbpq_1)
   ...      (41 rebuffer sg13g2_buf_1 in series, 4.5 ns)
   0.113    7.432 ^ g_echo[0].u_echo.fill_q[7]/D (sg13g2_sdfrbpq_1)

The channel settings crossed about 1.2 mm of die from the register file into the clamp, restart and
fill logic in one cycle, and timing repair buffered the wire with a chain of the smallest buffer.

Fix: each echo channel registers its enable, delay, Doppler step and gain beside itself. The channel's
alignments moved by one edge (``K_DOP`` 1, gain from index r - 1, disable from r - 7, the fill mask end
unchanged), in the specification, the model and the vectors together; the bench passes, and the old
RTL fails the new vectors.

Round 3 (``build/rengo_ire``, ``reports/4_place_timing.txt``)::

   slow  clk_smp  setup_wns    0.028 setup_tns      0.000 hold_wns    0.073
   slow  hclk     setup_wns    3.270 setup_tns      0.000 hold_wns    0.228
   fast  clk_smp  setup_wns    2.572 setup_tns      0.000 hold_wns    0.030
   fast  hclk     setup_wns    4.413 setup_tns      0.000 hold_wns    0.061

================================ ========== ========== ==========
Figure, slow corner              Round 1    Round 2    Round 3
================================ ========== ========== ==========
clk_smp WNS (ns)                 -0.690     -0.119     +0.028
clk_smp TNS (ns)                 -1.76      -1.26      0
Failing clk_smp endpoints        5          3          0
hclk WNS (ns)                    +2.96      +3.42      +3.27
================================ ========== ========== ==========

The SRAM read paths meet with 0.76 ns of slack at worst (``reports/4_place_sram_read.txt``, the
delay line of channel 1, 5.54 ns clock to output). Clocks are still ideal here, so hold is an
estimate. Placed area: 0.982 mm2 of cells and 0.614 mm2 of SRAMs, 54% of the core. Not run at this
stage: the clock tree, routing and anything after.
