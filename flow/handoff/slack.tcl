# Slack figures of one mode and corner

source [file join [file dirname [info script]] libraries.tcl]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

# Read the cells, the database or the netlist, and the parasitics
handoff_read_libraries $level $corner
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
} else {
  read_db $::env(HANDOFF_ODB)
}
read_spef $::env(HANDOFF_SPEF)

# Read the constraints
# A sign-off SDC is sourced as sign-off reads it, with the tree built and the
# flow's switches unset; a written one is plain SDC.
if {$::env(HANDOFF_KIND) eq "signoff"} {
  foreach name {SLICE_SCAN_FREE CLUSTER_SCAN_FREE CLUSTER_ABSTRACT} {
    unset -nocomplain ::env($name)
  }
  set ::clock_tree_built 1
  source $sdc
} else {
  read_sdc $sdc
}
puts "handoff: read $sdc"

# Time recovery, removal and clock-gating checks as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the figures in ps
set figures [open $::env(HANDOFF_OUT) w]
foreach side {max min} {
  puts $figures [format "worst %s %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $figures [format "total %s %.4f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Write the worst path of each group
foreach side {max min} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    lappend lines [format "group %s %s %.4f %s" $side $clock [get_property $path slack] \
                     [get_full_name [get_property $path endpoint]]]
  }
  puts $figures [join [lsort $lines] "\n"]
}

# Write each port's slack
# A port held by case analysis has no path, and the timer can still hold a
# stale slack on it that depends on the order of the commands, so it is
# written as constant.
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
  set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}}]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {$constant} {
      set slack constant
    } elseif {$slack eq "" || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.4f $slack]
    }
    lappend lines "port $side [get_full_name $port] $slack"
  }
}
puts $figures [join [lsort $lines] "\n"]

# Count the unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
puts $figures "unconstrained $unconstrained"
close $figures
puts "handoff: wrote $::env(HANDOFF_OUT)"
