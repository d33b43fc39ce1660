# Revision B with dac_iq[0] and dac_iq[1] swapped

set build $::env(BUILD)
read_db $build/revb/$::env(TOP).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the two pins' places on the north edge
set first [[$block findBTerm {dac_iq[0]}] getBBox]
set second [[$block findBTerm {dac_iq[1]}] getBBox]
foreach {name box} [list {dac_iq[0]} $second {dac_iq[1]} $first] {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu)}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
}
file mkdir $build/cases
write_db $build/cases/dac_pins_swapped.odb
