The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 029, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 029)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6030, 1.557, 1.778, 2.007
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6030, 1.018, 1.166, 1.288
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6030, 0.713, 0.823, 0.905
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.382, 0.389, 0.395
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.249, 0.255, 0.262
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.176, 0.182, 0.189

.. csv-table:: Clock latency at the port registers (run 029)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 1.778, 1.807, "+0.000 to +0.029"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.163, 1.183, "-0.003 to +0.017"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 0.821, 0.839, "-0.002 to +0.016"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 1.765, 1.782, "-0.013 to +0.004"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.168, 1.179, "+0.002 to +0.013"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 0.830, 0.843, "+0.007 to +0.020"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.382, 0.395, "-0.007 to +0.006"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.249, 0.262, "-0.006 to +0.007"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.176, 0.189, "-0.006 to +0.007"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.383, 0.394, "-0.006 to +0.005"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.250, 0.261, "-0.005 to +0.006"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.176, 0.188, "-0.006 to +0.006"

.. csv-table:: Scan chains (run 029)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 860
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 860
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 860
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 860
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 859
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 859
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 859
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
