# Final layout with smp_iq[0] moved above smp_sync

set build $::env(BUILD)
read_db $build/final/$::env(TOP).odb

# Move the pin 26 pitches north, past the rest of its group
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm {smp_iq[0]}] getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] + 26 * 3.84}]
place_pin -pin_name {smp_iq[0]} -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
file mkdir $build/cases
write_db $build/cases/pin_moved.odb
