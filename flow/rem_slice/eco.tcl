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

# Derate the partition views' arcs by the factors of the top's constraints
# A database routed before those factors were set carries an SDC without
# them; write_sdc keeps them otherwise, and setting them again changes nothing.
set file [open $::env(SLICE_SDC)]
set text [read $file]
close $file
if {![regexp {\nset partition_early_derate ([0-9.]+)} $text -> early_derate]
    || ![regexp {\nset partition_late_derate ([0-9.]+)} $text -> late_derate]} {
  error "eco: no partition derates in $::env(SLICE_SDC)"
}
set partition_views [get_lib_cells -quiet */rem_cluster]
if {[llength $partition_views] == 0} {
  error "eco: no partition view loaded"
}
set_timing_derate -early -cell_delay $early_derate $partition_views
set_timing_derate -late -cell_delay $late_derate $partition_views
puts "eco: partition views derated by $early_derate early and $late_derate late"
puts "eco: $::env(ECO_SOURCE_ODB)"

# Read the routed wires' parasitics at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# List the pins over their Liberty transition (or capacitance) limit, with each limit
proc eco_slew_violators {{check -max_slew}} {
  sta::redirect_string_begin
  report_check_types $check -violators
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

# Take the clock tree's non-default rules off before routing again
# Read back from the database, the root nets' double spacing is judged
# afresh against the rails: the first complete reroute of slice-28 changed
# 193 clock nets, and left 883 spacing violations on M1 and M2, 239 of the
# nets holding such a rule. Routed wires keep their width and spacing.
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "eco: non-default rule taken off $ruled_nets nets"

# Remove the fill, which the resized cells need room from
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Upsize a driver until the worst pin in the list is under the target
proc eco_upsize {instance pins target} {
  global drives
  set master [get_property $instance ref_name]
  if {![regexp {^(INVx|BUFx)(\w+?)_ASAP7_75t_(\w+)$} $master -> family size flavor]} {
    puts "eco: [get_full_name $instance] is $master, no inverter or buffer, left as it is"
    return $master
  }
  set sizes [dict get $drives $family]
  set chosen $master
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    set candidate ${family}${larger}_ASAP7_75t_$flavor
    if {[llength [get_lib_cells -quiet */$candidate]] == 0} {
      continue
    }
    replace_cell $instance [lindex [get_lib_cells */$candidate] 0]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]

    # Step back once the wire dominates, where a larger driver only adds load upstream
    if {$slew > 0.9 * $worst} {
      replace_cell $instance [lindex [get_lib_cells */$chosen] 0]
      break
    }
    set chosen $candidate
    set worst $slew
    if {$slew <= $target} {
      break
    }
  }
  return $chosen
}

# Upsize each violating driver until its pin is under the limit with margin
set resized {}
dict for {pin_name limit} $violators {
  set pin [get_pins $pin_name]
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  set before [get_property $pin slew_max]
  set chosen [eco_upsize $instance [list $pin] [expr {$margin * $limit}]]
  if {$chosen eq $master} {
    continue
  }

  # Report the far end too, which resizing helps less on a long wire
  set far 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set far [expr {max($far, [get_property $load slew_max])}]
  }
  puts [format "eco: %s %s -> %s, slew %.1f -> %.1f ps (limit %.1f), worst load %.1f ps" \
    [get_full_name $instance] $master $chosen $before [get_property $pin slew_max] $limit $far]
  lappend resized [get_full_name $instance]
}

# Add a buffer on the load side of a pin, or on the driver side
proc eco_add_buffer {block name x y iterm side} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  if {$side eq "load"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

# Repair slow point-to-point partition inputs
# A slow edge at a partition pin slows the first cell inside (a BUFx3 into
# 37 fF gave 170 ps on a scan input). The views' input constraints grow with
# the edge up to the pins' limit (cluster_views_ocv.tcl); views written
# before that took an ideal edge, and only flat timing showed the cost.
# Each such net is upsized first, and a buffer is added halfway along it
# where the wire dominates. Nets to several partitions are left to the
# partition views' own margins.
set port_target $::env(ECO_PORT_SLEW)
set port_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rem_cluster"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $port_target} {
      continue
    }
    set driver_iterm ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_iterm $other
      }
    }
    if {$driver_iterm eq ""} {
      continue
    }
    set driver [$driver_iterm getInst]
    set instance [get_cells [$driver getName]]
    set master [get_property $instance ref_name]
    set chosen [eco_upsize $instance [list $pin] $port_target]
    if {$chosen ne $master && [lsearch -exact $resized [get_full_name $instance]] < 0} {
      lappend resized [get_full_name $instance]
    }
    set now [get_property $pin slew_max]
    puts [format "eco: %s %.1f ps, driver %s %s -> %s, now %.1f ps" \
      [get_full_name $pin] $slew [get_full_name $instance] $master $chosen $now]
    if {$now <= $port_target} {
      continue
    }

    # Add a buffer halfway between the driver and the partition pin
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4}]
    set name eco_port_buffer_[llength $port_buffers]
    set buffer [eco_add_buffer $block $name $x $y $iterm load]
    puts "eco: [get_full_name $pin] buffered by $name"
    lappend port_buffers $buffer
  }
}
puts "eco: [dict size [eco_slew_violators]] pins over their transition limit after resizing"

# Repair drivers near or over their capacitance limit
# report_check_types -violators missed a 23.69 fF pin against 23.04 that its
# verbose report and sign-off showed, so the worst pin is taken one at a time
# from the verbose report. An inverter or buffer is upsized; any other cell
# (the kit's largest AOI21 has the same 23.04 fF limit at every threshold)
# gets a buffer beside it that takes over all its loads.
proc eco_worst_capacitance {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose
  set text [sta::redirect_string_end]
  if {![regexp {Pin (\S+) } $text -> pin]
      || ![regexp {max capacitance\s+([0-9.]+)} $text -> limit]
      || ![regexp {\ncapacitance\s+([0-9.]+)} $text -> load]} {
    return {}
  }
  return [list $pin $limit $load]
}

set cap_margin 0.97
set cap_buffers {}
for {set round 0} {$round < 20} {incr round} {
  set worst [eco_worst_capacitance]
  if {$worst eq ""} {
    break
  }
  lassign $worst pin_name limit load
  if {$load < $cap_margin * $limit} {
    break
  }
  set pin [get_pins $pin_name]
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {[regexp {^(INVx|BUFx)} $master]} {
    set chosen [eco_upsize $instance [list $pin] 1e9]
    if {$chosen eq $master} {
      puts "eco: [get_full_name $pin] $load fF against $limit fF, $master has no larger size"
      break
    }
    if {[lsearch -exact $resized [get_full_name $instance]] < 0} {
      lappend resized [get_full_name $instance]
    }
    puts "eco: [get_full_name $pin] $load fF against $limit fF, driver $master -> $chosen"
    continue
  }
  set driver [sta::sta_to_db_inst $instance]
  set iterm [$driver findITerm [regsub {.*/} $pin_name ""]]
  set box [$driver getBBox]
  set name eco_cap_buffer_[llength $cap_buffers]
  set buffer [eco_add_buffer $block $name [$box xMax] [$box yMin] $iterm driver]
  puts "eco: [get_full_name $pin] $load fF against $limit fF, buffered by $name"
  lappend cap_buffers $buffer
}
set worst [eco_worst_capacitance]
puts "eco: worst capacitance after repair: [expr {$worst eq "" ? "no pin reported" : $worst}]"
set port_buffers [concat $port_buffers $cap_buffers]

# Repair hold at both corners on the routed parasitics
# The partition views carry the partition's own derates at its inputs, and
# the top's constraints derate their outputs (cluster_views_ocv.tcl). Views
# written before that showed the boundary 31 to 33 ps better than the
# partition's derated timing, so a top routed on them can miss hold there.
# The new buffers' nets have no parasitics until they are extracted again,
# which the margin allows for.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set hold_before [sta::worst_slack -min]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend hold_buffers $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && [lsearch -exact $resized $name] < 0} {
    lappend resized $name
  }
}
puts [format "eco: hold repair added %d buffers, worst hold slack %.1f -> %.1f ps" \
  [llength $hold_buffers] $hold_before [sta::worst_slack -min]]

# Swap cells on the setup paths that miss the target at the slow corner
# Only a new footprint needs new wires.
source [file join [file dirname [info script]] .. common eco_setup.tcl]
foreach entry [eco_setup_swap slow $::env(ECO_SETUP_TARGET) $::env(ECO_HOLD_FLOOR) 40] {
  lassign $entry name new_footprint
  if {$new_footprint && [lsearch -exact $resized $name] < 0} {
    lappend resized $name
  }
}

# Split the clock nets with a sink slower than the target at the slow corner
source [file join [file dirname [info script]] clock_split.tcl]
lassign [slice_split_clock_nets $block $::env(ECO_CLOCK_SLEW) eco_clock_split] split_insts split_nets

# Legalize the new and resized cells, then reroute them with the split clock nets
source [file join [file dirname [info script]] .. common eco_route.tcl]
set resized_insts [concat $split_insts $port_buffers $hold_buffers]
foreach name $resized {
  lappend resized_insts [sta::sta_to_db_inst [get_cells $name]]
}
puts "eco: [llength $resized] cells resized, [llength $split_insts] clock buffers, [llength $port_buffers] port buffers and [llength $hold_buffers] hold buffers added"
if {[llength $resized_insts] || [llength $split_nets]} {
  eco_legalize $block $resized_insts
  eco_reroute $block $resized_insts $split_nets $::env(ECO_LOG)
} else {
  puts "eco: nothing to repair, the routed database passes unchanged"
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Write the repaired database as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
