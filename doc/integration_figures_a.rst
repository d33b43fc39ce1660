The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 023, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 023)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6030, 1.566, 1.778, 1.900
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6030, 1.019, 1.169, 1.256
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6030, 0.707, 0.827, 0.901
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.373, 0.378, 0.381
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.240, 0.248, 0.250
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.166, 0.176, 0.179

.. csv-table:: Clock latency at the port registers (run 023)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 1.642, 1.865, "-0.136 to +0.087"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.081, 1.235, "-0.088 to +0.066"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 0.768, 0.883, "-0.059 to +0.056"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 1.634, 1.783, "-0.144 to +0.005"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.084, 1.183, "-0.085 to +0.014"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 0.776, 0.849, "-0.051 to +0.022"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.373, 0.381, "-0.005 to +0.003"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.240, 0.250, "-0.008 to +0.002"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.166, 0.179, "-0.010 to +0.003"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.375, 0.381, "-0.003 to +0.003"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.242, 0.250, "-0.006 to +0.002"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.168, 0.179, "-0.008 to +0.003"

.. csv-table:: Scan chains (run 023)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 860
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 860
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 860
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 860
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 859
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 859
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 859
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
