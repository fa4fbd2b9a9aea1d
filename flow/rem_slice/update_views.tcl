# Partition views of the kit update

# Write the views with the frozen view writer on the updated layer RC
# The writer sources the platform's setRC.tcl by path, so PLATFORM_DIR points
# it at the kit update's folder, whose setRC.tcl is the updated one. The views'
# arcs come from the partition's SPEF, which its final report extracted with
# the updated rules.
source [file join [file dirname [info script]] .. common update_setup.tcl]
set ::env(PLATFORM_DIR) [file dirname $::env(LAYER_PARASITICS_FILE)]
source [file join [file dirname [info script]] cluster_views.tcl]
update_check_layer_rc
puts "update views: $::env(VIEW_CORNER) corner from $::env(VIEW_ODB) and its SPEF"
