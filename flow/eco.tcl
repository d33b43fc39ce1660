# Rengo-IRE post-route repair

source flow/settings.tcl
source flow/modes.tcl
set build $::env(BUILD)
set reports $build/reports
set final $build/final
file mkdir $reports $final
source flow/signoff_corners.tcl
read_db $build/6_route.odb
source flow/rc.tcl
set_routing_layers -signal [setting routing min_layer]-[setting routing max_layer] -clock Metal4-Metal5

# Record each cell's master and place, and each net's pins
# Cells that keep both are held in place when the new ones are legalized, and nets whose pins keep both keep
# their wires.
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Take the fill out, so that new and larger cells find free sites
remove_fillers

# Time the routed nets on sign-off's parasitics and the changed ones on placement estimates
# The estimate comes first, and the extracted parasitics then replace it on every routed net. The global router
# takes a routed net's wires as its route, and those miss some pins, so global-route estimates and an incremental
# global route during repair stop the resizer (RSZ-0074, GRT-0703).
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/7_route.spef.$corner
}
read_mode func
hold_summary $reports/7_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_electrical.txt

# Record every clock net's wire length and entry count, which this stage must leave as routed
# The tree that the checks read is the one built and routed in the earlier stages, so no clock net is
# buffered, split or rerouted here.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_wire_before([$net getName]) [wire_shapes $net]
  }
}

# Repair slew, capacitance and fanout, then setup, then hold in both modes
# Setup repair removes and resizes buffers, which left new slew and capacitance misses, so the electrical repair
# runs once more. Setup repair inserts no buffers here: it places them on the straight line between pins, and
# nets across the spine are then routed round it (run 009: setup from -1.45 to -2.95 ns after such buffers);
# sizing the drivers of the long routed nets needs no new wire.
repair_design
repair_timing -setup -setup_margin [setting eco setup_margin_ns] -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_design
repair_hold_modes [setting eco hold_margin_ns]

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept [expr {[info exists placed_before($name)] && $placed_before($name) eq [cell_state $inst]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $kept} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of nets whose pins changed or moved
# Clock nets keep their wires. No clock net has a non-default rule, since the router breaks the wires of such
# nets that it did not route itself (run 008: 117 of 173 trunk nets left open).
set changed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {[$net getSigType] eq "CLOCK"} {
    if {$moved} {
      puts "eco: ERROR clock net $name changed its pins"
      exit 1
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {$moved || ![info exists placed_before($cell)] || $placed_before($cell) ne [cell_state $inst]} {
      set moved 1
      break
    }
  }
  if {$moved} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
puts "eco: wires removed from $changed nets"

# Route the changed nets globally, then in detail
# The global router keeps the wires of every other net and routes only the nets without them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100
write_db $build/7_1_repair.odb
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
write_db $build/7_2_droute.odb

# Mend antennas on the rerouted nets, with the fill still out
# The router moves neighbours of the changed nets too, and a round of diodes can leave new misses, so up to three
# rounds are run.
set remaining [check_antennas -report_file $reports/7_antenna.txt]
set round 0
while {$remaining > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
  set remaining [check_antennas -report_file $reports/7_antenna.txt]
  incr round
}
puts "eco: $remaining nets over the antenna rule after $round rounds of repair"

# Count the clock nets whose wires the router changed
set clock_rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists clock_wire_before($name)] && $clock_wire_before($name) ne [wire_shapes $net]} {
    lappend clock_rerouted $name
  }
}
set handle [open $reports/7_clock_wires.txt w]
puts $handle "clock nets: [array size clock_wire_before], wires changed by the router: [llength $clock_rerouted]"
foreach name $clock_rerouted {
  puts $handle "  $name"
}
close $handle
puts "eco: [llength $clock_rerouted] of [array size clock_wire_before] clock nets have changed wires"

# Fill the rows again and connect the supplies of every new cell
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the final layout before any extraction, which drops the router's patches
write_db $final/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog $final/$::env(TOP).v
