The figures below are measured by ``flow/views.tcl`` in the sessions that write the timing views, on run 010's database, revision A before the new floorplan, and tabulated by ``scripts/view_figures.py``.

.. csv-table:: Clock entry and latency at the registers (run 010's database, revision A before the new floorplan)
   :header: "Clock", "Entry pin", "Corner", "Registers", "Earliest (ns)", "Mean (ns)", "Latest (ns)"

   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 6030, 2.147, 2.343, 2.791
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 6030, 1.392, 1.529, 1.875
   ``clk_smp``, "south, (34.080, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 6030, 0.978, 1.082, 1.364
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "slow, 1.08 V, 125 C", 90, 0.375, 0.380, 0.385
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "typical, 1.2 V, 25 C", 90, 0.246, 0.250, 0.255
   ``hclk``, "south, (41.760, 0.500) um, Metal2", "fast, 1.32 V, -40 C", 90, 0.175, 0.179, 0.184

.. csv-table:: Clock latency at the port registers (run 010's database, revision A before the new floorplan)
   :header: "Ports", "Clock", "Corner", "Registers", "Earliest (ns)", "Latest (ns)", "Offset from the clock's mean (ns)"

   "Sample input (``smp_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 26, 2.179, 2.304, "-0.164 to -0.039"
   "Sample input (``smp_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 26, 1.417, 1.496, "-0.112 to -0.033"
   "Sample input (``smp_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 26, 1.006, 1.059, "-0.076 to -0.023"
   "DAC output (``dac_*``)", ``clk_smp``, "slow, 1.08 V, 125 C", 33, 2.328, 2.345, "-0.015 to +0.002"
   "DAC output (``dac_*``)", ``clk_smp``, "typical, 1.2 V, 25 C", 33, 1.519, 1.538, "-0.010 to +0.009"
   "DAC output (``dac_*``)", ``clk_smp``, "fast, 1.32 V, -40 C", 33, 1.082, 1.102, "+0.000 to +0.020"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "slow, 1.08 V, 125 C", 84, 0.375, 0.385, "-0.005 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "typical, 1.2 V, 25 C", 84, 0.246, 0.255, "-0.004 to +0.005"
   "AHB-Lite inputs, with ``hresetn``", ``hclk``, "fast, 1.32 V, -40 C", 84, 0.175, 0.184, "-0.004 to +0.005"
   "AHB-Lite outputs", ``hclk``, "slow, 1.08 V, 125 C", 34, 0.378, 0.385, "-0.002 to +0.005"
   "AHB-Lite outputs", ``hclk``, "typical, 1.2 V, 25 C", 34, 0.247, 0.255, "-0.003 to +0.005"
   "AHB-Lite outputs", ``hclk``, "fast, 1.32 V, -40 C", 34, 0.176, 0.184, "-0.003 to +0.005"

.. csv-table:: Scan chains (run 010's database, revision A before the new floorplan)
   :header: "Chain", "Input", "Output", "Clock", "Flip-flops"

   0, ``scan_in[0]``, ``scan_out[0]``, ``clk_smp``, 860
   1, ``scan_in[1]``, ``scan_out[1]``, ``clk_smp``, 860
   2, ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``, 860
   3, ``scan_in[3]``, ``scan_out[3]``, ``clk_smp``, 860
   4, ``scan_in[4]``, ``scan_out[4]``, ``clk_smp``, 859
   5, ``scan_in[5]``, ``scan_out[5]``, ``clk_smp``, 859
   6, ``scan_in[6]``, ``scan_out[6]``, ``clk_smp``, 859
   7, ``scan_in[7]``, ``scan_out[7]``, ``hclk``, 90
