The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 016, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 016)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6030, 1.880, 2.344, 3.261
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6030, 1.249, 1.575, 2.304
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6030, 0.880, 1.131, 1.727
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.378, 0.383, 0.388
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.246, 0.252, 0.256
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.174, 0.180, 0.184

.. csv-table:: Clock latency at the port registers (run 016)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 2.338, 2.369, "-0.006 to +0.025"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.550, 1.573, "-0.025 to -0.002"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 1.103, 1.121, "-0.028 to -0.010"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 2.160, 2.297, "-0.184 to -0.047"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.449, 1.538, "-0.126 to -0.037"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 1.045, 1.109, "-0.086 to -0.022"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.378, 0.388, "-0.005 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.246, 0.256, "-0.006 to +0.004"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.174, 0.184, "-0.006 to +0.004"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.381, 0.387, "-0.002 to +0.004"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.249, 0.255, "-0.003 to +0.003"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.177, 0.183, "-0.003 to +0.003"

.. csv-table:: Scan chains (run 016)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 860
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 860
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 860
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 860
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 859
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 859
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 859
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
