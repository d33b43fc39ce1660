# Rengo-IRE clock tree

source flow/settings.tcl
source flow/stage_report.tcl
set build $::env(BUILD)
read_db $build/4_place.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/flow_sdc.tcl
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer] -clock Metal4-Metal5

# Build clk_smp's trunk by hand and one tree for each logic band below it, then hclk's tree
# Leaves take eight sinks at most because of the kit's fanout limit, and the buffer distance keeps each band's
# root net within the slew limit. The tool's own rules are left off, because repair after the tree then stops
# with ODB-0445. Dummy loads are left off too, since the builder finds no layout for its inverter when two
# corners are loaded (CTS-0118). The builder's padding of the registers to the SRAMs' own clock insertion delay
# is left off: it put about 1.0 ns of delay buffers ahead of every free register (run 016), while the SRAM read
# paths, the only ones it serves, had 1.0 ns of slack at the slow corner with ideal clocks.
source flow/clock_repair.tcl
estimate_parasitics -placement
set tree_nets [build_band_trunks]
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -clk_nets [join $tree_nets { }] -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 250 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement
global_connect

# Split clock nets over the kit's fanout limit
# The builder's root buffer for hclk drove 16 loads (run 007), and sign-off holds clock nets to the limit too.
split_clock_fanout 8

# Give each far group of a wide leaf net its own buffer
set wide [buffer_clock_pins [wide_leaf_groups 200]]
puts "cts: $wide groups of wide leaf nets buffered"
detailed_placement

# Time the built trees and delay each band and each gated branch to the latest one's mean arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_band_trees
detailed_placement
global_connect

# Buffer clock pins whose slew is over the bound, the last change to the clock nets
# The post-route stage leaves every clock wire as routed. At global route the tool's insert_buffer crashed in
# the legalizer (run 012), so this is done here on placement estimates.
estimate_parasitics -placement
set slewed [buffer_clock_pins [slow_clock_pins [setting eco clock_pin_slew_ns]]]
set split [split_clock_fanout 8]
puts "cts: $slewed clock nets buffered at their pins, $split clock nets split"
detailed_placement
global_connect

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source flow/flow_sdc.tcl
estimate_parasitics -placement

# Repair setup, then hold, at both corners
source flow/buffer_chains.tcl
repair_timing -setup -setup_margin [setting place setup_margin_ns] -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin [setting place hold_margin_ns]
if {[remove_buffer_chains 4]} {
  repair_timing -setup -setup_margin [setting place setup_margin_ns] -repair_tns 100 -skip_buffer_removal
}
detailed_placement
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
stage_report 5_cts
source scripts/clock_tree.tcl
set handle [open $build/reports/5_cts_clock_tree.txt w]
puts $handle [write_clock_tree $build/reports/5_cts_clock_sinks.txt late]
write_clock_extremes $build/reports/5_cts_clock_extremes.txt
close $handle
write_db $build/5_cts.odb
