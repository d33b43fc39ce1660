# Sign-off modes

source flow/buffer_chains.tcl

# Read one mode's constraints over those of the other
# The shift constraints leave scan_en free, so the functional mode's case analysis on it is lifted first. Each file
# redefines the clocks, uncertainties and port delays of the other, and both set the same exceptions.
proc read_mode {mode} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  puts "modes: $mode constraints read"
}

# Repair hold in both modes at every loaded corner, ending in the functional mode
# The functional mode comes again last, because the shift mode's buffers lengthen its paths too.
# Chains of hold buffers that the repair strings on one net are taken out after each round.
proc repair_hold_modes {margin} {
  foreach mode {func shift func} {
    read_mode $mode
    repair_timing -hold -hold_margin $margin
    remove_buffer_chains 4
  }
}

# Write the worst hold slack and the count of misses of each mode at each corner
proc hold_summary {file} {
  set handle [open $file w]
  foreach mode {shift func} {
    read_mode $mode
    foreach corner {slow typical fast} {
      set worst 0.0
      set count 0
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -slack_max 0.0] {
        set worst [expr {min($worst, [get_property $path slack])}]
        incr count
      }
      puts $handle [format "%-5s %-7s hold_wns %8.3f violators %6d" $mode $corner $worst $count]
    }
  }
  close $handle
  puts [exec cat $file]
}
