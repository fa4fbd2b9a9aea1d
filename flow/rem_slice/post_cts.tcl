# Slice after the clock tree

set block [ord::get_db_block]
set ::slice_buffer BUFx12_ASAP7_75t_L
set ::slice_block $block

# Collect the clock nets below a net, through the tree's buffers
proc slice_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[slice_tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# Report the distance of a net's driver from a point
proc slice_driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  return 1e12
}

# Insert a clock buffer ahead of some loads of one net
# The buffer is placed at the given point in um and legalised with the rest later.
proc slice_buffer_loads {loads name x y} {
  set block $::slice_block
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::slice_buffer]
  set driver_net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  # The net takes a suffix, since a netlist can't give a wire and a cell one name
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Hang each SRAM clock pin on the nearest leaf of its own branch
# A leaf drives registers, so the SRAM is clocked with the registers that feed it.
set partition_pins {}
set sram_leaves [dict create]
foreach entry $::slice_detached {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[[$inst getMaster] getName] eq "rem_cluster"} {
    lappend partition_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net [slice_tree_nets [$block findNet $net_name]] {
    set drives_registers 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [$master getName]]} {
        set drives_registers 1
      }
    }
    if {!$drives_registers} {
      continue
    }
    set distance [slice_driver_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "slice clock: no register leaf below $net_name for $inst_name/$pin_name"
  }

  # Drive the SRAM from a copy of the leaf buffer placed at its clock pin
  # Hung on the leaf itself, the long wire gave the SRAM clock pins 178 ps
  # edges (slice-16). The copy takes the leaf buffer's input, so the SRAM
  # still has as many stages as the registers on that leaf.
  if {[dict exists $sram_leaves $inst_name]} {
    $iterm connect [dict get $sram_leaves $inst_name]
    puts "slice clock: $inst_name/$pin_name on [[dict get $sram_leaves $inst_name] getName]"
    continue
  }
  set leaf_driver ""
  foreach load [$best getITerms] {
    if {[$load isOutputSignal]} {
      set leaf_driver [$load getInst]
    }
  }
  set name clk_sram_[dict size $sram_leaves]
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set pin_box [$iterm getBBox]
  $copy setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $copy setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$copy findITerm Y] connect $sram_net
  $iterm connect $sram_net
  dict set sram_leaves $inst_name $sram_net
  puts "slice clock: $inst_name/$pin_name on $name, a copy of the driver of [$best getName]"
}

# Find the clock port's net and the tree's root buffer
set clock_port_net [$block findNet clk]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Buffer the port at the south end of the spine, so that the trunk runs up the spine from there
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMax] / $dbu + 6.0}]
set port_loads [lmap iterm [$clock_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net [slice_buffer_loads $port_loads clk_trunk_south $port_x $port_y]

# Drive the partitions from the die centre
# Each partition's clock pin has its own buffer in the spine beside the pin.
# One buffer for each west or east pair, halfway between its two pins, gave
# the pins a 188 ps edge at the slow corner at global route (slice-26), which
# the partition's view, taken with a sharp edge at its clock pin, does not see.
foreach iterm $partition_pins {
  $iterm connect $trunk_net
}
set pin_names [lmap iterm $partition_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set partition_net [slice_buffer_loads $partition_pins clk_partition_centre \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $centre_x}]
  set x [expr {$west ? [$box xMax] + 4 * $dbu : [$box xMin] - 4 * $dbu}]
  set pin_box [$iterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  slice_buffer_loads [list $iterm] clk_partition_[$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]
}
global_connect

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the partitions' insertion delay from their slow view
# The view's clock tree paths run from its clock pin to its earliest and latest registers.
set view [open $::env(CLUSTER_SLOW_LIB)]
set text [read $view]
close $view
set text [string range $text [string first {pin("clk")} $text] end]
regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> earliest
regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> latest
set partition_insertion [expr {($earliest + $latest) / 2.0}]
puts "slice clock: partition insertion $earliest to $latest ps, balanced to [format %.1f $partition_insertion]"

# Report a pin's mean clock arrival at the slow corner in ps
proc slice_arrival {pin_name} {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set times [dict values [dict get $found core_clk]]
  return [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
}

# Report the registers' mean arrival at the slow corner in ps
proc slice_register_arrival {} {
  set times {}
  foreach {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [tcl::mathfunc::max {*}[dict values $corners]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# Delay the register tree until the partitions' registers and the top's are clocked together
# The partitions take the trunk's first branch, so the delay goes between the trunk and the tree's root.
set root_loads [lmap iterm [$trunk_net getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_partition_centre" ? $iterm : [continue]}
}]
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
for {set stage 0} {$stage < 16} {incr stage} {
  set partitions [expr {[slice_arrival [lindex $pin_names 0]] + $partition_insertion}]
  set registers [slice_register_arrival]
  puts [format "slice clock: stage %d, registers %.1f ps, partition registers %.1f ps" $stage $registers $partitions]
  if {$registers > $partitions - 10} {
    break
  }
  set delay_net [slice_buffer_loads $root_loads clk_delay_$stage [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]
  set root_loads [list [[$block findInst clk_delay_$stage] findITerm A]]
  global_connect
  estimate_parasitics -placement
}

# Report each clock gate's registers against the mean
set mean [slice_register_arrival]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  set gclk [[sta::sta_to_db_inst $gate] findITerm GCLK]
  set gclk [$gclk getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set times {}
  foreach net [slice_tree_nets $gclk] {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        lappend times [slice_arrival [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]]
      }
    }
  }
  if {[llength $times]} {
    puts [format "slice clock: gate %s, %d registers, %.1f ps from the mean" $gate_name [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
  }
}

# Split the clock leaves with a slow sink
# Leaves of up to 24 sinks, and leaves that reach a distant clock gate, gave
# sinks up to 113 ps in the routed tree of slice-16. Splitting them here
# lets the router build the repaired tree in its first pass.
source [file join [file dirname [info script]] clock_split.tcl]
for {set round 0} {$round < 3} {incr round} {
  lassign [slice_split_clock_nets $block $::env(SLICE_CLOCK_SLEW) clk_split] copies nets
  if {[llength $copies] == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# Read the constraints again for the final tree
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_min_period

# Repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
