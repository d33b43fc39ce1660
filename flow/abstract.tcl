# Rengo-IRE abstract

read_db $::env(ODB)

# Write pins and supply stripes, with one obstruction over each layer that the block uses
write_abstract_lef -bloat_occupied_layers $::env(LEF)
