The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 044, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 044)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6030, 1.515, 1.784, 1.959
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6030, 0.991, 1.172, 1.327
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6030, 0.688, 0.828, 0.971
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.366, 0.376, 0.381
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.237, 0.247, 0.252
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.166, 0.176, 0.181

.. csv-table:: Clock latency at the port registers (run 044)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 1.740, 1.900, "-0.044 to +0.116"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.148, 1.244, "-0.024 to +0.072"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 0.819, 0.883, "-0.009 to +0.055"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 1.592, 1.736, "-0.192 to -0.048"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.048, 1.148, "-0.124 to -0.024"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 0.745, 0.821, "-0.083 to -0.007"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.366, 0.381, "-0.010 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.237, 0.252, "-0.010 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.166, 0.181, "-0.010 to +0.005"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.371, 0.381, "-0.005 to +0.005"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.241, 0.252, "-0.006 to +0.005"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.169, 0.181, "-0.007 to +0.005"

.. csv-table:: Scan chains (run 044)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 860
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 860
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 860
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 860
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 859
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 859
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 859
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
