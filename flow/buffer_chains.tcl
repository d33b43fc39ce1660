# Removal of buffer chains left by timing repair

# Remove every chain of at least min_length repair buffers in series, each driving only the next, whose last
# buffer's output misses setup
# Hold repair strung 40 single buffers on one counter path in the clock-tree stage (-0.94 ns setup there). Chains
# that cost no setup, such as the delay that an SRAM's address needs for hold, are kept. Chains are found on the
# database; only buffers whose names the repair gives (rebuffer, hold) are taken, never the clock tree's, and the
# argument to remove_buffers is never empty, since an empty one strips every buffer.
proc remove_buffer_chains {min_length} {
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
    set last [get_pins -quiet [string map {\\ ""} [lindex $chain end]]/X]
    if {[llength $chain] >= $min_length && [llength $last] && [get_property $last slack_max] < 0.0} {
      lappend removed {*}$chain
      incr chains
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "buffer_chains: $chains chains of $min_length or more repair buffers that miss setup, [llength $removed] buffers removed"
  return [llength $removed]
}
