# Slice kit update on the routed database

# Load the routed top with the kit update's partition views and layer RC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UPDATE_SOURCE_ODB)
set common [file join [file dirname [info script]] .. common]
source [file join $common update_setup.tcl]
update_layer_rc
source [file join [file dirname [info script]] pre_final_report.tcl]
set block [ord::get_db_block]
puts "update: $::env(UPDATE_SOURCE_ODB)"

# Read the routed wires, extracted with the updated rules
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which it picks when it is read, so the wires come first. Read
# without them, the top's budgets counted from another register and hid a
# 12.8 ps setup miss that sign-off found at u_merge/u_output_gate.
update_read_spef $::env(UPDATE_SOURCE_SPEF)

# Time both modes' hold and the functional mode's setup as sign-off does
# scan_en stays free, so that the scan hops into SI are held at the core
# clock as the shift mode's hold checks need. The core scan inputs' setup is
# dropped, as the functional mode drops it and the shift mode gives it 10 ns.
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only on a propagated clock.
set ::env(SLICE_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(UPDATE_SDC)
set_propagated_clock [all_clocks]
set core_scan_in {}
for {set index 0} {$index < 19} {incr index} {
  lappend core_scan_in [get_ports "scan_in\[$index\]"]
}
set_false_path -setup -from $core_scan_in
puts "update: setup from [llength $core_scan_in] core scan inputs dropped"

# Keep the banned cells out, then swap those already placed
set banned [update_banned_masters]
update_dont_use $banned
source [file join $common eco_setup.tcl]
source [file join $common eco_route.tcl]
update_exclude_banned $banned 0

# Take the clock tree's non-default rules off before routing again
# Read back from the database, the root nets' double spacing is judged
# afresh against the rails, which left 883 spacing violations on M1 and M2
# in the first complete reroute of slice-28. Routed wires keep their width
# and spacing.
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "update: non-default rule taken off $ruled_nets nets"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set changed [update_swap_banned $block $banned]

update_report "before"

# Repair slew and capacitance
set resized [update_repair_electrical]

# Repair hold with both corners loaded
# The new buffers' nets have no parasitics until they are extracted again,
# which the margin allows for.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set hold_before [sta::worst_slack -min]
if {$hold_before < $::env(UPDATE_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(UPDATE_HOLD_MARGIN) -verbose
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts [format "update: hold repair added %d buffers, worst hold slack %.1f -> %.1f ps" \
  [llength $hold_buffers] $hold_before [sta::worst_slack -min]]

# Swap cells on the setup paths below the target
set resized [concat $resized [eco_setup_swap slow $::env(UPDATE_SETUP_TARGET) $::env(UPDATE_HOLD_FLOOR) $::env(UPDATE_MAX_SWAPS)]]
update_report "after the swaps"
update_slvt_share $block

# Buffer the long wires into output ports that stay below the target
set variant [file tail $::env(RESULTS_DIR)]
set port_buffers [update_split_output_wires $block $::env(UPDATE_SETUP_TARGET) 40 BUFx12f_ASAP7_75t_L ${variant}_port_buffer]

# Split the clock nets with a sink slower than the target at the slow corner
source [file join [file dirname [info script]] clock_split.tcl]
lassign [slice_split_clock_nets $block $::env(UPDATE_CLOCK_SLEW) update_clock_split] split_insts split_nets

# Legalize and reroute the new cells and those whose footprint changed
foreach entry $resized {
  lassign $entry name new_footprint
  if {$new_footprint} {
    lappend changed [sta::sta_to_db_inst [get_cells $name]]
  }
}
set changed [concat $changed $hold_buffers $port_buffers $split_insts]
puts "update: [llength $resized] cells swapped or resized, [llength $hold_buffers] hold buffers, [llength $port_buffers] port buffers and [llength $split_insts] clock buffers added, [llength $changed] cells to legalize and reroute"
if {[llength $changed] || [llength $split_nets]} {
  eco_legalize $block $changed
  eco_reroute $block $changed $split_nets $::env(UPDATE_LOG)
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Write the repaired database as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(UPDATE_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "update: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
