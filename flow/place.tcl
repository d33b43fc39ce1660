# Rengo-IRE placement repair

source flow/settings.tcl
set build $::env(BUILD)
set reports $build/reports
read_db $build/4_2_scan.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/flow_sdc.tcl
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer]

# Buffer every port, then the scan enable, and repair slew, capacitance and fanout
# Sign-off wants a buffer between each digital port and the logic. Run 009 had none on 11 AHB inputs once
# repair had removed the hold delay cells that stood there, so each port gets its own buffer, and setup repair
# in every stage runs without buffer removal. Holding the port buffers with dont_touch instead stopped
# repair_design on a net that also feeds one (RSZ-3006). The clock ports' buffers come from the clock tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
detailed_placement
global_connect
check_placement -verbose

# Repair setup, then hold, at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting place setup_margin_ns] -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin [setting place hold_margin_ns]
detailed_placement
global_connect
check_placement -verbose

# Check every supply pin and stripe
check_power_grid -net VDD
check_power_grid -net VSS

# Report and picture
estimate_parasitics -placement
source flow/report.tcl
write_db $build/4_place.odb
write_def $build/4_place.def
