# Slice repair on the routed database

# Load the routed top with the views of both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] pre_final_report.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco: $::env(ECO_SOURCE_ODB)"

# Read the routed wires' parasitics at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# List the pins over their Liberty transition limit, with each limit
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set limits [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {![dict exists $limits $pin]} {
        dict set limits $pin $limit
      }
    }
  }
  return $limits
}

# Drive sizes of the kit's inverters and buffers, smallest first
set drives {
  INVx {1 2 3 4 5 6 8 11 13}
  BUFx {2 3 4 5 6f 8 10 12 12f 16f 24}
}

# Leave each repaired driver 10% under its limit, since its net is routed again
set margin 0.9
set violators [eco_slew_violators]
puts "eco: [dict size $violators] pins over their transition limit"

# Remove the fill, which the resized cells need room from
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Upsize each violating driver until its pin is under the limit with margin
set resized {}
dict for {pin_name limit} $violators {
  set pin [get_pins $pin_name]
  set instance [get_cells -of_objects $pin]
  set instance_name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set target [expr {$margin * $limit}]
  set before [get_property $pin slew_max]
  if {![regexp {^(INVx|BUFx)(\w+?)_ASAP7_75t_(\w+)$} $master -> family size flavor]} {
    puts "eco: $pin_name on $master is no inverter or buffer output, left as it is"
    continue
  }
  set sizes [dict get $drives $family]
  set chosen $master
  foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    set candidate ${family}${larger}_ASAP7_75t_$flavor
    if {[llength [get_lib_cells -quiet */$candidate]] == 0} {
      continue
    }
    replace_cell $instance [lindex [get_lib_cells */$candidate] 0]
    set chosen $candidate
    if {[get_property $pin slew_max] <= $target} {
      break
    }
  }

  # Report the far end too, which resizing helps less on a long wire
  set far 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set far [expr {max($far, [get_property $load slew_max])}]
  }
  puts [format "eco: %s %s -> %s, slew %.1f -> %.1f ps (limit %.1f), worst load %.1f ps" \
    $instance_name $master $chosen $before [get_property $pin slew_max] $limit $far]
  lappend resized $instance_name
}
puts "eco: [dict size [eco_slew_violators]] pins over their transition limit after resizing"

# List the clock nets whose sinks see a slower edge than the target at the slow corner
set clock_target $::env(ECO_CLOCK_SLEW)
set slow_clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_target} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[lsearch -exact $slow_clock_nets $net] < 0} {
      lappend slow_clock_nets $net
    }
  }
}
puts "eco: [llength $slow_clock_nets] clock nets with a sink over $clock_target ps"

# Split each such net: the half of its sinks away from the driver moves to a
# copy of the driver placed among them, fed from the same net, so that the
# moved sinks keep the same number of stages
set split_insts {}
set split_nets {}
foreach net $slow_clock_nets {
  set net_name [$net getName]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: clock net $net_name has no buffer driver, left as it is"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    puts "eco: clock net $net_name has one sink, left as it is"
    continue
  }

  # Cut along the longer side of the sinks' box, at the median
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set box [$driver getBBox]
  set driver_position [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$driver_position <= [lindex $sorted $half $axis]} {
    set moved [lrange $sorted $half end]
  } else {
    set moved [lrange $sorted 0 [expr {$half - 1}]]
  }

  # Place the copy at the moved sinks' centre and move them to its net
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
  set name eco_clock_split_[llength $split_insts]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  set input_net [[$driver findITerm A] getNet]
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  puts "eco: $net_name split, [llength $moved] of [llength $sinks] sinks to $name"
  lappend split_insts $copy
  lappend split_nets $net $input_net
}

# Legalize the resized cells, with every other cell held in place
set resized_insts $split_insts
foreach name $resized {
  lappend resized_insts [sta::sta_to_db_inst [get_cells $name]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets of the new and resized cells, and the split clock nets
set changed_nets $split_nets
foreach inst $resized_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets $net
    }
  }
}
# Reroute the neighbours' nets too
# A cell placed or widened beside a routed cell can block the access points
# of that cell's pins, and the router then stops with DRT-1231 on nets that
# were not touched. Every signal net of a cell within a row height of a
# changed cell is routed again.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.27 * $dbu)}]
set boxes {}
foreach inst $resized_insts {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $resized_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend changed_nets $net
        }
      }
      break
    }
  }
}
puts "eco: $neighbours cells beside the changed ones"

set rerouted 0
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $resized] cells resized, [llength $split_insts] clock buffers added, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
