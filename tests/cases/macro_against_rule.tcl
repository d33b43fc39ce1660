# Floorplan with the third delay line turned to face the estimator band

set build $::env(BUILD)
read_db $build/2_floorplan.odb
set macro [[ord::get_db_block] findInst {g_echo\[2\].u_echo.u_delay_line.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
file mkdir $build/cases
write_db $build/cases/macro_against_rule.odb
