# Wire parasitics for estimates before routing

if {[info commands setting] eq ""} {
  source flow/settings.tcl
}

# Take via resistance from the kit's LibreLane fit
set handle [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
set kit_config [read $handle]
close $handle
foreach {line via value} [regexp -all -inline -line {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $kit_config] {
  if {$via ne "Cont"} {
    set_layer_rc -via $via -resistance $value
  }
}

# Set layer resistance and capacitance per corner from a fit to the extracted layout
# The kit's LibreLane fit gives Metal5 0.086 fF/um, less than half of the 0.165 fF/um that extraction gives at
# the typical corner, and Metal2 and Metal3 five and three times the extracted resistance. Placement and
# global-route estimates then read 1.4 ns better than the routed layout on the same nets (run 010). These values
# are a least-squares fit over 9,174 routed signal nets longer than 50 um of run 010 (kohm/um and pF/um at
# the typical corner); each corner scales the capacitance as sign-off's extraction does.
set layer_rc {
  Metal2 {4.4e-4 1.196e-4}
  Metal3 {4.4e-4 1.536e-4}
  Metal4 {4.4e-4 1.348e-4}
  Metal5 {4.4e-4 1.652e-4}
}
set scales [dict create slow [setting extract slow_capacitance_scale] typical [setting extract typical_capacitance_scale] \
  fast [setting extract fast_capacitance_scale]]
foreach corner [sta::scenes] {
  dict for {layer rc} $layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $scales $corner]}] \
      -corner $corner
  }
}
# Average the layers into the estimates of unrouted wires, corner by corner
# set_wire_rc -layers without -corner reads the technology LEF's values (Metal2 0.093 fF/um at every corner),
# not the fit above: run 026's placement estimates gave half the extracted wire capacitance (median over 13,791
# nets longer than 50 um), and 1.2 times with the fit.
foreach corner [sta::scenes] {
  set_wire_rc -signal -layers {Metal2 Metal3} -corner $corner
  set_wire_rc -clock -layers {Metal4 Metal5} -corner $corner
}

# The repair steps that follow every estimate use the same cells
source flow/repair_cells.tcl
