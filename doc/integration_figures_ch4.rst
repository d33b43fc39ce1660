The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 044, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 044)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6837, 1.707, 1.949, 2.245
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6837, 1.119, 1.275, 1.470
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6837, 0.785, 0.899, 1.033
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.382, 0.386, 0.391
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.251, 0.255, 0.259
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.179, 0.183, 0.188

.. csv-table:: Clock latency at the port registers (run 044)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 1.788, 2.015, "-0.161 to +0.066"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.149, 1.328, "-0.126 to +0.053"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 0.800, 0.948, "-0.099 to +0.049"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 2.042, 2.073, "+0.093 to +0.124"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.343, 1.375, "+0.068 to +0.100"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 0.957, 0.988, "+0.058 to +0.089"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.382, 0.391, "-0.004 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.251, 0.259, "-0.004 to +0.004"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.179, 0.188, "-0.004 to +0.005"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.383, 0.389, "-0.003 to +0.003"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.251, 0.258, "-0.004 to +0.003"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.180, 0.187, "-0.003 to +0.004"

.. csv-table:: Scan chains (run 044)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 975
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 975
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 975
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 975
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 974
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 974
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 974
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
