# Kit update steps shared by both levels

# Load the updated layer RC and stop on the installed kit's
# The platform's setRC.tcl is what the flow sources by default, and a stage
# that fell back to it would repair against the old capacitance. M2 must read
# 2.02996E-01 fF/um (1.10 times the kit's 1.84542E-01).
proc update_layer_rc {} {
  if {![info exists ::env(LAYER_PARASITICS_FILE)] || ![info exists ::env(RCX_RULES)]} {
    error "update: LAYER_PARASITICS_FILE and RCX_RULES must be given on the make command line"
  }
  source $::env(LAYER_PARASITICS_FILE)
  update_check_layer_rc
}

# Report the layer RC in use and stop unless M2 reads the updated value
proc update_check_layer_rc {} {
  report_layer_rc
  set m2 [expr {[est::layer_capacitance [[ord::get_db_tech] findLayer M2] [sta::cmd_scene]] * 1e10}]
  puts [format "update: M2 capacitance %.5E fF/um from %s" [expr {$m2 / 10.0}] $::env(LAYER_PARASITICS_FILE)]
  if {abs($m2 - 2.02996) > 2e-5} {
    error [format "update: M2 capacitance reads %.5E fF/um, not the updated 2.02996E-01" [expr {$m2 / 10.0}]]
  }
  puts "update: extraction rules $::env(RCX_RULES)"
}

# Read the banned masters that scripts/kit_update.py listed
proc update_banned_masters {} {
  set path [file join [file dirname $::env(LAYER_PARASITICS_FILE)] banned_cells.txt]
  set file [open $path]
  set banned [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set banned [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  if {[dict size $banned] == 0} {
    error "update: no banned masters in $path"
  }
  puts "update: [dict size $banned] banned masters from $path"
  return $banned
}

# Keep the banned masters out of every repair
proc update_dont_use {banned} {
  set count 0
  dict for {name reason} $banned {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
      set_dont_use $cells
      incr count
    }
  }
  puts "update: $count banned masters set dont_use"
}

# Allowed twin of a banned master with the same footprint
# An SLVT flip-flop takes the LVT flavor of its own size, and a cell below
# unit drive the unit size of its own function and flavor where the kit has it.
proc update_twin {name banned} {
  if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base] && [dict get $banned $name] ne "below_unit_drive"} {
    set twin ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.+?)xp\d+(.*)_ASAP7_75t_(\w+)$} $name -> function rest flavor]} {
    set twin ${function}x1${rest}_ASAP7_75t_$flavor
  } else {
    return ""
  }
  if {[dict exists $banned $twin] || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Swap each banned instance for its twin, keeping its name
# Returns the instances whose footprint changed. An instance without a twin
# stops the stage, since rebuilding its function is a logic change that the
# equivalence proofs must see named.
proc update_swap_banned {block banned} {
  set swapped 0
  set changed {}
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} {
      continue
    }
    set twin [update_twin $master $banned]
    if {$twin eq ""} {
      lappend missing "[$inst getName] $master"
      continue
    }
    set old_width [[$inst getMaster] getWidth]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
    puts "update: [$inst getName] $master -> $twin"
    incr swapped
    if {[[$inst getMaster] getWidth] != $old_width} {
      lappend changed $inst
    }
  }
  puts "update: $swapped banned instances swapped, [llength $changed] of them to a new footprint"
  if {[llength $missing]} {
    error "update: no allowed twin for [llength $missing] instances: [join $missing {, }]"
  }
  return $changed
}

# Read the routed wires' parasitics, extracted with the updated rules, at each corner
proc update_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "update: parasitics from $spef"
}

# Report the worst slack of each check and the electrical violations
proc update_report {when} {
  foreach {corner side} {slow max fast min slow min} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "update: %s, %s %s: worst slack %.1f ps at %s" $when $corner $side \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  set failing [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts "update: $when, [llength $failing] setup endpoints below 0 at the slow corner"
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Drivers of the pins over their transition or capacitance limit
proc update_electrical_drivers {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

# Upsize the drivers of electrical violations
# Each driver takes the first faster master of its own function (a lower
# threshold voltage, then larger sizes) that clears the violations on its net.
proc update_repair_electrical {} {
  set resized {}
  foreach name [update_electrical_drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set net [get_nets -of_objects $output]
    set chosen ""
    foreach candidate [eco_faster_masters $master] {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      if {[llength [update_electrical_drivers]] == 0 || [lsearch -exact [update_electrical_drivers] $name] < 0} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts "update: $name $master, no faster master clears its net [get_full_name $net]"
      continue
    }
    puts "update: $name $master -> $chosen for the limits on [get_full_name $net]"
    lappend resized [list $name [eco_new_footprint $master $chosen]]
  }
  return $resized
}

# Leave the banned masters out of the repair's faster masters, and with
# same_footprint also every master of another footprint
proc update_exclude_banned {banned same_footprint} {
  set ::update_banned $banned
  set ::update_same_footprint $same_footprint
  rename ::eco_faster_masters ::eco_faster_masters_of_kit
  proc ::eco_faster_masters {master} {
    set allowed {}
    foreach name [eco_faster_masters_of_kit $master] {
      if {[dict exists $::update_banned $name]} {
        continue
      }
      if {$::update_same_footprint && [eco_new_footprint $master $name]} {
        continue
      }
      lappend allowed $name
    }
    return $allowed
  }
}

# Share of SLVT among the logic cells, which the specification holds to 35%
proc update_slvt_share {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $logic}]
  puts [format "update: SLVT %d of %d logic cells (%.2f%%)" $slvt $logic $share]
  if {$share > 35.0} {
    error "update: SLVT share over 35%"
  }
}

# Buffer long wires into output ports on setup paths below the target
# A path into a port whose last wire alone takes more than wire_limit ps gets
# a buffer halfway along that wire, on the driver's side, so that the port
# keeps its net. The new net has no parasitics until the next extraction, so
# the repair is judged on the following round's.
proc update_split_output_wires {block target wire_limit master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {![get_property $endpoint is_port]} {
      continue
    }
    set points [get_property $path_end points]
    set port_point [lindex $points end]
    set driver_point [lindex $points end-1]
    set wire [expr {[get_property $port_point arrival] - [get_property $driver_point arrival]}]
    if {$wire < $wire_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_property $driver_point pin]]
    set bterm [$block findBTerm [get_full_name $endpoint]]
    set driver_box [[$iterm getInst] getBBox]
    set port_box [$bterm getBBox]
    set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$port_box xMin] + [$port_box xMax]) / 4}]
    set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$port_box yMin] + [$port_box yMax]) / 4}]
    set name ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
    puts [format "update: %s at %.1f ps, its last wire %.1f ps, split by %s %s" [get_full_name $endpoint] \
      [get_property $path_end slack] $wire $name $master_name]
    lappend buffers $buffer
  }
  return $buffers
}
