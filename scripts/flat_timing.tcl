# Flat timing across the slice and its partitions

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set corners {slow fast}
set modes {func shift}
set partitions {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

proc say {text} {
  puts "flat: $text"
  flush stdout
}

proc check_fail {reason} {
  puts "CHECK FAIL: $reason"
  exit 1
}

# Database set: frozen (the signed-off pair on the installed kit) or update
# (the kit update's pair, with parasitics extracted on the updated rules)
set check_set [expr {[info exists ::env(CHECK_SET)] && $::env(CHECK_SET) ne "" ? $::env(CHECK_SET) : "frozen"}]
if {$check_set ni {frozen update}} {
  check_fail "cannot run: CHECK_SET is $check_set, not frozen or update"
}

# Prefer the sign-off run's own netlist and parasitics, else the flow's final
# ones, from the repaired variant where there is one
# The update set never falls back to the frozen variants, so that a missing
# file fails the check instead of timing the frozen design.
proc level_file {root level signoff_path flow_name} {
  if {$::check_set eq "update"} {
    set run ${level}_update
    set variants {update}
  } else {
    set run $level
    set variants {eco base}
  }
  set from_signoff [file join $root build signoff $run $signoff_path]
  if {[file exists $from_signoff]} {
    return $from_signoff
  }
  set results [file join $root build $level results asap7 $level]
  foreach variant $variants {
    if {[file exists [file join $results $variant $flow_name]]} {
      return [file join $results $variant $flow_name]
    }
  }
  return [file join $results [lindex $variants end] $flow_name]
}

# Run every corner and mode in a session of its own, unless FLAT_CORNER and
# FLAT_MODE name one, because views of several corners in one session mix them
if {![info exists ::env(FLAT_CORNER)]} {
  set failures {}
  set sta [info nameofexecutable]
  set session_limit 7200
  foreach corner $corners {
    foreach mode $modes {
      say "session: corner $corner, mode $mode"
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      set status [catch {exec timeout $session_limit $sta -no_splash -exit [info script] 2>@1} output]
      set verdict ""
      foreach line [split $output "\n"] {
        if {[string match "flat:*" $line]} {
          puts $line
        } elseif {[string match "CHECK *" $line]} {
          set verdict $line
        }
      }
      if {[string match "CHECK FAIL: *" $verdict]} {
        lappend failures [string range $verdict 12 end]
      } elseif {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        lappend failures "cannot run $corner $mode: the session ran past $session_limit s"
      } elseif {$status || $verdict ne "CHECK PASS"} {
        lappend failures "cannot run $corner $mode: the session stopped ([lindex [split [string trim $output] "\n"] end])"
      }
    }
  }

  # Name a session that could not run ahead of any slack
  set failures [concat [lsearch -all -inline $failures "cannot run *"] [lsearch -all -inline -not $failures "cannot run *"]]
  if {[llength $failures] > 0} {
    check_fail "[lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]"
  }
  puts "CHECK PASS"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
say "database set $check_set"
set process [dict get {slow SS fast FF} $corner]

# Find the files of both levels
set top_netlist [level_file $root rem_slice layout/final.v 6_final.v]
set extraction [dict get {slow SS fast FF} $corner]
set top_spef [level_file $root rem_slice parasitics/$extraction.spef 6_final.spef]
set partition_netlist [level_file $root rem_cluster layout/final.v 6_final.v]
set partition_spef [level_file $root rem_cluster parasitics/$extraction.spef 6_final.spef]

# Take other files where the environment names them, one parasitics file serving both corners
foreach {name variable} {top_netlist FLAT_TOP_NETLIST top_spef FLAT_TOP_SPEF
                         partition_netlist FLAT_PARTITION_NETLIST partition_spef FLAT_PARTITION_SPEF} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name [file normalize $::env($variable)]
    say "$variable: [set $name]"
  }
}
set sdc [file join $root constraints rem_slice.$mode.sdc]
set lib_dir [file join $flow_home platforms asap7 lib NLDM]

# Take one file per family, Vt and corner
# The kit holds two SIMPLE_RVT_FF files (211120 and 250407); the platform's
# lists name the older date code in each family, so that one is read.
set by_kind {}
foreach path [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_*.lib*]]] {
  if {[string match *FAKE* $path]} {
    continue
  }
  regsub {_nldm_[0-9]+\.lib.*$} [file tail $path] "" kind
  if {[dict exists $by_kind $kind]} {
    say "left out [file tail $path], [file tail [dict get $by_kind $kind]] read for $kind"
    continue
  }
  dict set by_kind $kind $path
}
set libraries [dict values $by_kind]

# Write run-time copies of the flop files without the clock gates' when conditions
# With ENA or SE held at 1, OpenSTA passes no clock edge through a clock gate
# whose output arcs carry a when condition, and the gated registers lose
# their checks. Only the conditions on the GCLK arcs of ICG cells are dropped.
set copy_dir [file join $root build checks $check_set flat_liberty]
file mkdir $copy_dir
set copied {}
foreach path $libraries {
  if {![string match *_SEQ_* [file tail $path]]} {
    lappend copied $path
    continue
  }
  set input [open $path]
  set text [read $input]
  close $input
  set output_lines {}
  set in_gate 0
  set in_output 0
  set in_timing 0
  set depth 0
  set gates 0
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell_name]} {
      set in_gate [string match ICG* $cell_name]
      set in_output 0
      incr gates $in_gate
    }
    if {$in_gate && !$in_output && [regexp {^\s*pin\s*\(\s*"?GCLK"?\s*\)} $line]} {
      set in_output 1
      set depth 0
    }
    if {$in_output} {
      if {$depth == 1 && [regexp {^\s*timing\s*\(} $line]} {
        set in_timing 1
      }
      if {$in_timing && $depth == 2 && [regexp {^\s*when\s*:} $line]} {
        incr dropped
        continue
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 1} {
        set in_timing 0
      }
      if {$depth <= 0} {
        set in_output 0
      }
    }
    lappend output_lines $line
  }
  if {$gates == 0 || $dropped == 0} {
    check_fail "cannot run $corner $mode: [file tail $path] gave $gates clock gates and $dropped when conditions to drop"
  }
  set copy [file join $copy_dir [file tail $path]]
  set out [open $copy w]
  puts -nonewline $out [join $output_lines "\n"]
  close $out
  say "[file tail $path]: $dropped when conditions dropped on the GCLK arcs of $gates clock gates"
  lappend copied $copy
}
set libraries $copied
foreach name {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
  lappend libraries [file join $lib_dir $name.lib]
}
lappend libraries [file join $root views fakeregfile_128x64.lib]
set missing {}
foreach path [concat [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] $libraries] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $libraries] < 15 + 4} {
  lappend missing "the kit's $process Liberty files"
}
if {[llength $missing] > 0} {
  say "not found: [join $missing {, }]"
  check_fail "cannot run $corner $mode: [llength $missing] files missing, first [lindex $missing 0]"
}

# Read the cells and both netlists, and link the top
foreach library $libraries {
  read_liberty $library
}
say "read [llength $libraries] Liberty files at $process"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design rem_slice
say "linked rem_slice from $top_netlist and $partition_netlist"

# Check that each partition copy is the netlist, not an empty box
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    check_fail "cannot run $corner $mode: no partition instance $instance in the top"
  }
  if {![get_property $cell is_hierarchical]} {
    check_fail "cannot run $corner $mode: $instance is a black box, $partition_netlist holds no [get_property $cell ref_name]"
  }
}

# Read the parasitics of the top and of every copy
read_spef $top_spef
say "read $top_spef"
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
say "read $partition_spef for [join $partitions {, }]"

# Check that every driver with a load has parasitics
# Unloaded drivers, such as the tree's dummy loads, are left out. The search
# stops at 20 names, since a wrong file leaves most of the design unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1 || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
    if {[llength $unannotated] >= 20} {
      break
    }
  }
}
regexp {Found (\d+) unannotated drivers} $annotation -> drivers
say "$drivers drivers without parasitics, [llength $unannotated] of them loaded"
if {[llength $unannotated] > 0} {
  check_fail "cannot run $corner $mode: loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# Read the constraints with the tree built
# The port delays count from the mean clock arrival at the registers, which
# the SDC measures as it is read, so the clocks and parasitics must be in place.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "read $sdc"

# Check the scan inputs' functional false path
# The functional SDC drops setup from the core scan inputs, which holds only
# if each endpoint they reach is the SI pin of a scan flop whose SE is at 0.
# Their hold paths stay timed, and reach every such endpoint.
if {$mode eq "func"} {
  set scan_inputs {}
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[19\]"} {
      lappend scan_inputs $port
    }
  }
  set endpoints 0
  set stray {}
  foreach port $scan_inputs {
    foreach end [sta::find_timing_paths -from $port -path_delay min -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
      incr endpoints
      set name [get_full_name [$end pin]]
      set instance [file dirname $name]
      set enable [get_pins -quiet $instance/SE]
      if {[file tail $name] ne "SI" || [llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "0"} {
        lappend stray "[get_full_name $port] -> $name"
      }
    }
  }
  say "[llength $scan_inputs] core scan inputs reach $endpoints endpoints, [llength $stray] of them other than a deselected SI pin"
  if {$endpoints == 0} {
    check_fail "cannot run $corner $mode: the core scan inputs reach no endpoint"
  }
  if {[llength $stray] > 0} {
    check_fail "$corner $mode: the core scan inputs' false path is not true, [lindex $stray 0] (and [expr {[llength $stray] - 1}] more)"
  }
}

# Check that every scan flop's SI pin has a hold check
# Scan data is where a clock gate's lost edge shows first: a chain behind a
# gate held open in shift mode goes untimed without an error.
# A pin without a check reads the tool's infinite slack, far above any real
# one: parasitics 200 times too heavy gave real hold slacks over 1e6 ps.
set scan_pins [get_pins -hierarchical */SI]
set untimed {}
foreach pin $scan_pins {
  if {[get_property $pin slack_min] > 1e20} {
    lappend untimed [get_full_name $pin]
  }
}
say "[llength $scan_pins] SI pins, [llength $untimed] of them without a hold check"
if {[llength $scan_pins] == 0} {
  check_fail "cannot run $corner $mode: no SI pin found"
}
if {[llength $untimed] > 0} {
  check_fail "$corner $mode: [llength $untimed] SI pins without a hold check, first [lindex $untimed 0]"
}

# Report the worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {$setup > 1e6 || $hold > 1e6} {
  check_fail "cannot run $corner $mode: no constrained path, setup [format %.3g $setup] ps, hold [format %.3g $hold] ps"
}
say "$corner $mode: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
say "not read: the partitions' own SDC, since the top's constraints time the flat design"
if {$setup < 0 || $hold < 0} {
  check_fail "$corner $mode: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
puts "CHECK PASS"
exit 0
