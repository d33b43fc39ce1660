# Clock tree measurement

# Write the clock arrival at every register and SRAM clock pin, and the slew at every pin of the clock nets.
# A sink's latency is the midpoint of its early and late arrival, so the 5% derates don't count as skew. That
# needs one corner loaded. With several, the early arrival is the fast corner's, so give basis late, which sums
# up the late arrivals alone, the slowest corner's with its derate.
proc write_clock_tree {path {basis midpoint}} {
  set summary {}
  set handle [open $path w]
  puts $handle "# kind clock pin early_ns late_ns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match "*slgcp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $handle "register $name [get_full_name $pin] $early $late"
      lappend latencies [expr {$basis eq "late" ? $late : ($early + $late) / 2}]
    }
    if {[llength $latencies]} {
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      lappend summary [format "clock_tree: %-8s %5d registers  insertion %.3f ns  skew %.3f ns  earliest %.3f ns (%s)" \
        $name [llength $latencies] $high [expr {$high - $low}] $low $basis]
    }
  }

  # SRAM clock pins, which are no registers to the timer
  foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        puts $handle "macro [get_name $clock] [get_full_name $pin] [get_property $pin arrival_min_rise]\
          [get_property $pin arrival_max_rise]"
      }
    }
  }

  # Slew at every pin of the clock network, followed from the ports through buffers and gates to the sinks
  set count 0
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [get_nets [get_full_name $source]]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      puts $handle "slew - [get_full_name $pin] [get_property $pin slew_max] -"
      incr count
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [string match "*lgcp*" [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -of_objects $output]
        }
      }
    }
  }
  lappend summary "clock_tree: slew read at $count clock network pins"
  close $handle
  puts [join $summary \n]
  return [join $summary \n]
}

# Write the five earliest and five latest register sinks of each clock, with their places and the cells from
# the clock port to them, so that the spread can be traced to its branch
proc write_clock_extremes {path {count 5}} {
  set handle [open $path w]
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match "*slgcp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lappend sinks [list [get_property $pin arrival_max_rise] $pin]
    }
    set sinks [lsort -real -index 0 $sinks]
    set total [llength $sinks]
    if {$total == 0} {
      continue
    }
    set picked [concat [lrange $sinks 0 [expr {$count - 1}]] [lrange $sinks end-[expr {$count - 1}] end]]
    puts $handle "clock [get_name $clock]: $total register sinks, five earliest then five latest (late arrival, ns)"
    foreach entry $picked {
      lassign $entry arrival pin
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
      set place [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
      puts $handle [format "  %.3f  %s at %s" $arrival [get_full_name $pin] $place]
      puts $handle "         [join [clock_path $pin] { < }]"
    }
  }
  close $handle
}

# Return the cells that drive a clock pin, from the pin back to the clock port, each as name:master@x,y
proc clock_path {pin} {
  set path {}
  set block [ord::get_db_block]
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      lappend path [get_full_name [get_ports -quiet -of_objects $net]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    lappend path [format "%s:%s@%.0f,%.0f" [get_full_name $cell] [get_property $cell ref_name] \
      [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {$inputs eq ""} {
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return $path
}
