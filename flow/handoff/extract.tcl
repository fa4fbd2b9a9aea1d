# Parasitics of a final database

source [file join [file dirname [info script]] libraries.tcl]
set level $::env(HANDOFF_LEVEL)

# Load the cells for their units, then the database
handoff_read_libraries $level SS
read_db $::env(HANDOFF_ODB)
puts "handoff: extracting $level from $::env(HANDOFF_ODB)"

# Take the via resistances from the database's own kit
source $::env(HANDOFF_LAYER_RC)
report_layer_rc

# Extract with the kit's rules and write the result
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF) with the rules of $::env(HANDOFF_RULES)"
