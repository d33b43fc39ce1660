# Rengo-IRE final reports

source flow/settings.tcl
source flow/stage_report.tcl
source flow/modes.tcl
set build $::env(BUILD)
set reports $build/reports
source flow/signoff_corners.tcl
read_db $build/final/$::env(TOP).odb

# Time the final layout on sign-off's parasitics in both modes
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/7_final.spef.$corner
}
read_mode func
hold_summary $reports/7_final_hold.txt
stage_report 7_final

# Clock tree and wire length
source scripts/clock_tree.tcl
set handle [open $reports/7_final_clock_tree.txt w]
puts $handle [write_clock_tree $reports/7_final_clock_sinks.txt late]
write_clock_extremes $reports/7_final_clock_extremes.txt
close $handle
tee -file $reports/7_final_wire.txt {report_wire_length -net * -summary}
