# Typical corner of a kit update round

# Read the typical Liberty, the repaired database and its SPEF
# A top names its partition's typical view and its SRAMs' in place of the
# flow's extra libraries, which hold the slow view.
set extra_libs $::env(ADDITIONAL_LIBS)
if {[info exists ::env(UPDATE_TYPICAL_EXTRA_LIBS)]} {
  set extra_libs $::env(UPDATE_TYPICAL_EXTRA_LIBS)
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $extra_libs] {
  read_liberty $lib
}
read_db $::env(UPDATE_ODB)
source [file join [file dirname [info script]] update_setup.tcl]
update_layer_rc
read_spef [file rootname $::env(UPDATE_ODB)].spef

# Time the functional mode as sign-off does
set ::env($::env(UPDATE_SCAN_SWITCH)) 0
set ::clock_tree_built 1
read_sdc $::env(UPDATE_SDC)
set_propagated_clock [all_clocks]

# Report setup, hold and the clock sinks' transition
foreach side {max min} {
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "update typical: %s worst slack %.1f ps at %s" $side \
    [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
set worst 0.0
set worst_pin ""
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "update typical: worst clock sink transition %.1f ps at %s, of %d register clock pins" \
  $worst $worst_pin [llength $sinks]]
report_check_types -max_slew -max_capacitance -violators
