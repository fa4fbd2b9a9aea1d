# Slice before global route

# Split the clock leaves that are slow on global-route parasitics
# Leaves split to 60 ps after the clock tree on placement estimates came out
# up to 111 ps at the slow corner once routed (slice-22: 69 sinks over 60 ps
# on the flow's SPEF, 45 of 9,142 over 60 ps at the typical corner in
# sign-off), since the estimate sees neither the layers nor the detours that
# the router takes. A first global route gives the parasitics to split by.
# The split moves sink arrivals by up to 26 ps (setup +2.2 to -13.6 ps and
# hold +14.7 to -11.8 ps when split after the stage's repair, slice-25), so it comes
# ahead of the flow's own global route and repair, which then time the
# final tree.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_split.tcl]

# Count the clock sinks over a transition at the slow corner
proc slice_slow_clock_sinks {target} {
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        incr count
      }
    }
  }
  return [list $count $worst]
}

set target $::env(SLICE_GRT_CLOCK_SLEW)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_split.rpt
estimate_parasitics -global_routing
lassign [slice_slow_clock_sinks $target] count worst
puts [format "slice clock: %d sinks over %.0f ps at global route, worst %.1f ps" $count $target $worst]
set split 0
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  lassign [slice_split_clock_nets $block $target clk_grt_split] copies nets
  if {[llength $copies] == 0} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    break
  }
  incr split [llength $copies]
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
lassign [slice_slow_clock_sinks $target] count worst
puts [format "slice clock: %d cells added or moved; %d sinks over %.0f ps at global route, worst %.1f ps" \
  $split $count $target $worst]

# Estimate once from placement, which clears the estimator's list of nets
# that the splits changed; left set, it stops the stage's repair with
# EST-0104 (inconsistent parasitics state), which an estimate from global
# routing does not clear
estimate_parasitics -placement
check_placement -verbose
