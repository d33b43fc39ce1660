# Rengo-IRE revision B functional mode, a copy of revision A's with the sample input and DAC output budgets changed

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_smp -period 7.143 [get_ports clk_smp]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.21 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_smp hclk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held off, so that scan muxes and clock gate test enables are in functional state
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set smp_clock [at_mean_arrival clk_smp]
set host_clock [at_mean_arrival hclk]

# Sample input
set sample_inputs [get_ports {smp_iq[*] smp_valid smp_sync}]
set_input_delay {*}$smp_clock -max 3.2 $sample_inputs
set_input_delay {*}$smp_clock -min 0.0 $sample_inputs

# DAC output
set dac_outputs [get_ports {dac_iq[*] dac_valid}]
set_output_delay {*}$smp_clock -max 3.6 $dac_outputs
set_output_delay {*}$smp_clock -min 0.0 $dac_outputs

# AHB-Lite
# hresetn is released in step with hclk and used directly as a synchronous reset, so it is timed as an AHB input.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_clock -max 4.5 $ahb_inputs
set_input_delay {*}$host_clock -min 0.0 $ahb_inputs
set_output_delay {*}$host_clock -max 4.5 $ahb_outputs
set_output_delay {*}$host_clock -min 0.0 $ahb_outputs

# Scan ports, chains 0 to 6 in clk_smp and chain 7 in hclk
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$smp_clock -max 2.5 $smp_scan_in
set_input_delay {*}$smp_clock -min 0.0 $smp_scan_in
set_output_delay {*}$smp_clock -max 2.9 $smp_scan_out
set_output_delay {*}$smp_clock -min 0.0 $smp_scan_out
set_input_delay {*}$host_clock -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_clock -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk_smp and hclk
# The clocks are asynchronous, and every crossing passes a synchronizer or a toggle
# handshake whose data is stable when sampled. Bound each register-to-register crossing to one clk_smp
# period and cut its hold check. Ports keep their own budgets.
set host_registers [all_registers -clock hclk]
set smp_registers [all_registers -clock clk_smp]
set_max_delay 7.143 -ignore_clock_latency -from $host_registers -to [get_clocks clk_smp]
set_false_path -hold -from $host_registers -to [get_clocks clk_smp]
set_max_delay 7.143 -ignore_clock_latency -from $smp_registers -to [get_clocks hclk]
set_false_path -hold -from $smp_registers -to [get_clocks hclk]

# Sample reset
# rst_smp_n is asynchronous and enters clk_smp only through the reset synchronizer, so it is bounded to one
# clk_smp period with its hold check cut. The zero input delay only gives its paths a launch clock, so that
# they count as constrained.
set_input_delay {*}$smp_clock 0.0 [get_ports rst_smp_n]
set_max_delay 7.143 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
