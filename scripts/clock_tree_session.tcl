# Clock tree measurement on the final layout, one mode and corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(ODB)

# Load this corner's views alone, so that no other corner's delays mix in; cells from the flow's platform
# folder, as sign-off reads them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$::env(CORNER).lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$::env(MACRO_CORNER).lib
}

# Read the mode's constraints on the built tree, then the extracted parasitics
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

source scripts/clock_tree.tcl
write_clock_tree $::env(OUT)
