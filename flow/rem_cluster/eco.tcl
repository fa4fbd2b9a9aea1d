# Partition repair on the routed database
# Swaps cells on the setup paths that the routed partition misses at the
# slow corner to a faster flavor or size; where a footprint changes, the cell
# is legalized with every other cell in place and its nets and its
# neighbours' nets are routed again. Written as the fill stage of
# the eco variant, which the flow's final report and GDS steps then take.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco: $::env(ECO_SOURCE_ODB)"

# The routed wires' parasitics at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

set common [file join [file dirname [info script]] .. common]
source [file join $common eco_setup.tcl]
source [file join $common eco_route.tcl]

proc eco_report {when} {
  foreach {corner side} {slow max fast min} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
    puts [format "eco: %s, %s %s: worst slack %.1f ps at %s" $when $corner $side \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}
eco_report "before"

# Setup target and hold floor in ps. The target leaves room for the
# rerouted wires and for the difference to sign-off's extraction.
set target $::env(ECO_SETUP_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental

set swapped [eco_setup_swap slow $target $hold_floor 40]
eco_report "after the swaps"

# Route again only around cells whose footprint changed
# A swap to another threshold voltage keeps the cell's layout apart from its
# implant, so its wires stand as they are.
set changed {}
foreach entry $swapped {
  lassign $entry name new_footprint
  if {$new_footprint} {
    lappend changed [sta::sta_to_db_inst [get_cells $name]]
  }
}
puts "eco: [llength $swapped] cells swapped, [llength $changed] of them to a new footprint"
if {[llength $changed]} {
  eco_legalize $block $changed
  eco_reroute $block $changed {} $::env(ECO_LOG)
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
