# Removal of buffer chains left by timing repair

# Remove every chain of at least min_length repair buffers packed in series, each driving only the next, that
# no hold check needs
# Setup repair strung 40 single buffers, packed side by side, on one NCO counter path in the clock-tree stage: its
# own estimate met setup, and the legalized layout missed by 0.94 ns. A chain is taken out when its buffers stand
# on average closer than max_hop_um apart, which no repeater chain on a long wire does, and the hold slack at its
# end is over min_hold_ns, so that delay chains that hold needs (an SRAM's address) stay. Chains are found on the
# database; only buffers whose names the repair gives (rebuffer, hold) are taken, never the clock tree's, and the
# argument to remove_buffers is never empty, since an empty one strips every buffer.
proc remove_buffer_chains {min_length {max_hop_um 25.0} {min_hold_ns 0.5}} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|hold)[0-9]+$} $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
      if {[llength $loads] == 1 && [regexp {^(rebuffer|hold)[0-9]+$} [lindex $loads 0]]
          && [llength [[$iterm getNet] getBTerms]] == 0} {
        dict set next $name [lindex $loads 0]
        dict set has_previous [lindex $loads 0] 1
      }
    }
  }
  set removed {}
  set chains 0
  dict for {first -} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] < $min_length} {
      continue
    }
    set hops 0.0
    set previous [$block findInst [lindex $chain 0]]
    foreach name [lrange $chain 1 end] {
      set inst [$block findInst $name]
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set hops [expr {$hops + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
      set previous $inst
    }
    set hop [expr {$hops / ([llength $chain] - 1)}]
    set last [get_pins -quiet [lindex $chain end]/X]
    if {$hop < $max_hop_um && [llength $last] && [get_property $last slack_min] > $min_hold_ns} {
      lappend removed {*}$chain
      incr chains
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "buffer_chains: $chains packed chains of $min_length or more repair buffers that hold does not need, [llength $removed] buffers removed"
  return [llength $removed]
}
