# Partition views for the top level

# Read the corner's Liberty and the partition database
# The partition's own flow settings give the kit's lists and its SRAM views.
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $::env(VIEW_CORNER)]
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
puts "cluster views: $::env(VIEW_CORNER) corner from $::env(VIEW_ODB)"

# Read the parasitics of a routed partition, or estimate them from placement
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the partition's constraints without port drivers, which the timing model would count into every arc
# A database with a clock tree is timed with propagated clocks, so the arcs carry the tree's latency.
set built [regexp {^[456]_} [file tail $::env(VIEW_ODB)]]
set ::clock_tree_built $built
set ::env(CLUSTER_ABSTRACT) 1
unset -nocomplain ::env(CLUSTER_SCAN_FREE)
read_sdc $::env(VIEW_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

# On-chip variation at the boundary
source [file join [file dirname [info script]] cluster_views_ocv.tcl]
set limit $::env(VIEW_INPUT_SLEW)
cluster_views_ocv $::env(VIEW_LIB) $::env(VIEW_CORNER) $::env(VIEW_TOP_SDCS) \
  [list 1 [expr {$limit / 4.0}] [expr {$limit / 2.0}] $limit] $::env(VIEW_CLOCK_SLEW)

# Limit the transition at each input pin
# The input constraints above are tables over the edge at the pin up to this
# limit. Without a limit of its own a pin took any edge: the top's slew
# repair left the far end of a long wire into a partition pin unrepaired
# (550 ps at u_cluster0/scan_in[1], slice-22). With the limit on each input,
# the top's flow buffers such wires, and sign-off checks the edge.
set view [open $::env(VIEW_LIB)]
set text [read $view]
close $view
set limited [regsub -all {(\n([ \t]+)pin\("[^"]+"\) \{\n[ \t]+direction : input;\n)} $text \
  "\\1\\2  max_transition : $::env(VIEW_INPUT_SLEW);\n" text]
if {$limited == 0} {
  error "cluster views: no input pin found in $::env(VIEW_LIB)"
}

# The clock pin's own limit, at which the hold constraints and late
# clock-to-output factors above are measured
if {![regsub {(\n[ \t]+pin\("clk"\) \{\n[ \t]+direction : input;\n[ \t]+max_transition : )[0-9.]+;} $text \
        "\\1$::env(VIEW_CLOCK_SLEW);" text]} {
  error "cluster views: no clock pin found in $::env(VIEW_LIB)"
}
set view [open $::env(VIEW_LIB) w]
puts -nonewline $view $text
close $view
puts "cluster views: $limited input pins limited to $::env(VIEW_INPUT_SLEW) ps, the clock pin to $::env(VIEW_CLOCK_SLEW) ps"
puts "cluster views: wrote $::env(VIEW_LIB)"

# Write the abstract once
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "cluster views: wrote $::env(VIEW_LEF)"
}
