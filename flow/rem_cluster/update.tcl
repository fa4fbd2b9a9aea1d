# Partition kit update on the routed database

# Load the routed partition with the updated layer RC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UPDATE_SOURCE_ODB)
set common [file join [file dirname [info script]] .. common]
source [file join $common update_setup.tcl]
update_layer_rc
set block [ord::get_db_block]
puts "update: $::env(UPDATE_SOURCE_ODB)"

# Read the routed wires, extracted with the updated rules
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which it picks when it is read, so the wires come first. Read
# without them, the top's budgets counted from another register and hid a
# 12.8 ps setup miss that sign-off found at u_merge/u_output_gate.
update_read_spef $::env(UPDATE_SOURCE_SPEF)

# Time the functional mode as sign-off does
# scan_en is held low, so the core scan inputs' setup is not timed at the
# core clock. Shift-mode hold on the scan hops is checked by sign-off and
# by the scan shift simulation.
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only on a propagated clock.
set ::env(CLUSTER_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(UPDATE_SDC)
set_propagated_clock [all_clocks]

# Keep the banned cells out, then swap those already placed
set banned [update_banned_masters]
update_dont_use $banned
source [file join $common eco_setup.tcl]
source [file join $common eco_route.tcl]

# Swap thresholds only, which keeps every wire
# The thresholds alone bring the partition's slow setup from -16.5 to
# +13.2 ps, so no net needs routing again.
update_exclude_banned $banned $::env(UPDATE_SAME_FOOTPRINT)
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental
set changed [update_swap_banned $block $banned]

update_report "before"

# Repair slew and capacitance
set resized [update_repair_electrical]

# Swap cells on the setup paths below the target
# Setup target and hold floor in ps. The target leaves room for the
# rerouted wires and for the difference to sign-off's extraction.
set resized [concat $resized [eco_setup_swap slow $::env(UPDATE_SETUP_TARGET) $::env(UPDATE_HOLD_FLOOR) $::env(UPDATE_MAX_SWAPS)]]
update_report "after the swaps"

# Repair hold with both corners loaded
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
set hold_before [sta::worst_slack -min]
if {$hold_before < $::env(UPDATE_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(UPDATE_HOLD_MARGIN) -verbose
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts [format "update: hold repair added %d buffers, worst hold slack %.1f -> %.1f ps" \
  [llength $hold_buffers] $hold_before [sta::worst_slack -min]]
update_slvt_share $block

# Legalize and reroute the cells whose footprint changed
# A swap to another threshold voltage keeps the cell's layout apart from its
# implant, so its wires stand as they are. The incremental global route is
# then left open: ending it marks the swapped cells' nets for routing again
# and takes their wires, which left 40 nets open in the partition.
foreach entry $resized {
  lassign $entry name new_footprint
  if {$new_footprint} {
    lappend changed [sta::sta_to_db_inst [get_cells $name]]
  }
}
set changed [concat $changed $hold_buffers]
puts "update: [llength $resized] cells swapped or resized, [llength $changed] cells to legalize and reroute"
if {[llength $changed]} {
  eco_legalize $block $changed
  eco_reroute $block $changed {} $::env(UPDATE_LOG)
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Write the repaired database as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(UPDATE_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "update: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
