# Clock-tree procedures shared by the clock-tree stage and the post-route repair

# Return the register clock pins that a clock net reaches through buffers, inverters and, optionally, clock gates
proc registers_behind {net {through_gates 1}} {
  set found {}
  set pending $net
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      set gate [string match "*lgcp*" [get_property $cell ref_name]]
      if {[get_property $master is_buffer] || [get_property $master is_inverter] || ($gate && $through_gates)} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $load is_register_clock] && !$gate} {
        lappend found $load
      }
    }
  }
  return $found
}

# Return the mean late clock arrival over some pins, which is the slow corner's
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the odb instance of an STA cell
proc db_inst {cell} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
}

# Return an instance's location in microns
proc inst_location {inst} {
  return [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Return the mean location of some pins' instances in microns
proc pins_centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [inst_location [db_inst [get_cells -of_objects $pin]]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Return the clock gates and the free registers of clk_smp
proc clock_gates {} {
  return [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
}

# Return the registers behind one clock gate
proc gate_registers {gate} {
  return [registers_behind [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]]
}

# Add delay buffers ahead of each gate whose registers arrive early, re-estimating on placement after each
# The builder balances a gated branch against the free tree only coarsely, and left the echo channels' registers
# up to 0.5 ns early. Buffers ahead of each gate's clock pin shift its whole branch, SRAMs included. The tool's
# insert_buffer crashes on a clock pin unless it is given a location.
proc delay_early_gates {} {
  set free [registers_behind [get_nets clk_smp] 0]
  set target [mean_latency $free]
  puts [format "clock_repair: %d free clk_smp registers, mean arrival %.3f ns" [llength $free] $target]
  foreach gate [clock_gates] {
    set behind [gate_registers $gate]
    if {![llength $behind]} {
      continue
    }
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set location [inst_location [db_inst $gate]]
    set step 0.1
    set added 0
    set mean [mean_latency $behind]
    while {$target - $mean > $step / 2 && $added < 12} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -location $location \
        -buffer_name clock_delay -net_name clock_delay_net
      estimate_parasitics -placement
      set before $mean
      set mean [mean_latency $behind]
      set step [expr {max($mean - $before, 0.02)}]
      incr added
    }
    puts [format "clock_repair: %s: %d registers at %.3f ns after %d delay cells" [get_full_name $gate] \
      [llength $behind] $mean $added]
  }
}

# Split every clock net whose driver has more loads than the fanout limit
# Loads are sorted west to east and taken in groups of the limit, each behind a new buffer at the group's centre.
proc split_clock_fanout {limit} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
    if {![llength $sta_net]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    if {[llength $loads] <= $limit} {
      continue
    }
    set placed {}
    foreach pin $loads {
      lappend placed [list [lindex [pins_centroid [list $pin]] 0] $pin]
    }
    set placed [lsort -real -index 0 $placed]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group {}
      foreach entry [lrange $placed $first [expr {$first + $size - 1}]] {
        lappend group [lindex $entry 1]
      }
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [pins_centroid $group] \
        -buffer_name clock_split -net_name clock_split_net
    }
    puts "clock_repair: [$net getName]: [llength $loads] loads split into $groups groups"
    incr split
  }
  return $split
}

# Return the register clock pins whose slew is over a bound, as a dictionary from net name to pins
# The bound is read at the slowest loaded corner.
proc slow_clock_pins {bound} {
  set by_net [dict create]
  foreach clock [all_clocks] {
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
      if {[get_property $pin slew_max] > $bound} {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  return $by_net
}

# Put one buffer beside the listed clock pins of each net, at their centre
proc buffer_clock_pins {by_net} {
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [pins_centroid $pins] \
      -buffer_name clock_slew -net_name clock_slew_net
    puts "clock_repair: $net: [llength $pins] clock pins behind a new buffer"
  }
  return [dict size $by_net]
}
