# Clock leaf splitting

# Split each clock net with a sink slower than the target at the slow corner
# The half of its sinks away from the driver moves to a copy of the driver
# placed among them and fed from the same net, so that the moved sinks keep
# the same number of stages. The driver of a net with one sink moves halfway
# to it instead. Returns the new or moved cells and the changed nets.
proc slice_split_clock_nets {block target prefix} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
      }
    }
  }
  puts "clock split: [llength $slow_nets] clock nets with a sink over $target ps"

  set copies {}
  set changed {}
  foreach net $slow_nets {
    set net_name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock split: $net_name has no buffer driver, left as it is"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }

    # Move the driver of a lone distant sink halfway towards it
    if {[llength $sinks] == 1} {
      set box [$driver getBBox]
      lassign [lindex $sinks 0] iterm sink_x sink_y
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + $sink_x) / 2}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 + $sink_y) / 2}]
      $driver setLocation $x $y
      puts "clock split: driver of $net_name moved halfway to its one sink"
      lappend copies $driver
      lappend changed $net [[$driver findITerm A] getNet]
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
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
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
    puts "clock split: $net_name split, [llength $moved] of [llength $sinks] sinks to $name"
    lappend copies $copy
    lappend changed $net $input_net
  }
  return [list $copies $changed]
}
