# Probe: global route a clock-tree database without repair and time its clock tree on global-route parasitics
# Used to judge a clock tree before the routing stages (run 017). Not a stage of the flow. Run from the checkout:
#   ODB=<5_cts.odb> OUT=<folder> THREADS=4 MACROS="..." openroad -no_splash -exit -threads 4 flow/clock_probe.tcl
# It writes OUT/probe_sinks.txt (every sink's arrival) and OUT/probe_extremes.txt (five earliest and latest
# sinks of each clock with their paths), and prints the insertion delay and skew of each clock at the slow
# corner (late arrivals). Data-path slack here is before any repair and means nothing.
source flow/settings.tcl
source flow/stage_report.tcl
source flow/modes.tcl
source flow/corners.tcl
read_db $::env(ODB)
source flow/rc.tcl
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer] -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
read_mode func
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
source scripts/clock_tree.tcl
write_clock_tree $::env(OUT)/probe_sinks.txt late
write_clock_extremes $::env(OUT)/probe_extremes.txt
