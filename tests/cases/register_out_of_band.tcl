# Placed design with one register of the fit engine moved above the middle row, into the main band

set build $::env(BUILD)
read_db $build/4_2_scan.odb
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[string match "u_estimator.u_fit_engine.*" [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 600 * [$block getDbUnitsPerMicron]}]
    puts "register_out_of_band: moved [$inst getName] up by 600 um"
    set moved 1
    break
  }
}
if {!$moved} {
  puts "register_out_of_band: no register of the fit engine found"
  exit 1
}
file mkdir $build/cases
write_db $build/cases/register_out_of_band.odb
