# Rengo-IRE constraints with the layout's numbers

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the mode's constraints on the slow corner's parasitics
# The port budgets count from the mean clock arrival of this layout, which the project's SDC computes with a
# sign-off helper; the file written here holds the resulting numbers and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
write_sdc -no_timestamp $::env(OUT)
puts "views: $::env(OUT) from $::env(SDC)"
