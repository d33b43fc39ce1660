# Revision B with the dac_valid register on a clock net of its own

set build $::env(BUILD)
read_db $build/revb/$::env(TOP).odb
set block [ord::get_db_block]

# Find the register behind the port through its buffers
set net [[$block findBTerm dac_valid] getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
puts "port_flop_off_leaf: [$inst getName] on [[[$inst findITerm CLK] getNet] getName]"

# Give its clock pin a new net
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [odb::dbNet_create $block case_clock]
file mkdir $build/cases
write_db $build/cases/port_flop_off_leaf.odb
