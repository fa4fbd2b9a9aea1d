# Extraction of a routed database with the updated rules

# Extract in a session of its own
# The extraction leaves its resistor network on the database's nets. With it
# in the repair session, the detailed router on the top counted 569,685
# violations a third of the way through its first pass, against 115 with the
# extraction run apart.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UPDATE_SOURCE_ODB)
source [file join [file dirname [info script]] update_setup.tcl]
update_layer_rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(UPDATE_SOURCE_SPEF)
puts "update: $::env(UPDATE_SOURCE_ODB) extracted with $::env(RCX_RULES) into $::env(UPDATE_SOURCE_SPEF)"
