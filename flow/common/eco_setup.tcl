# Setup repair by cell swaps on a routed database
# The routed wires' parasitics stay as read; a swapped cell changes only its
# own delay and its input pin load, which the timer sees. The wires are
# routed again afterwards where a footprint changed, so the caller leaves a margin.

# Faster masters of a cell: its own size in a lower threshold voltage first,
# which keeps the footprint and pins, so the routed wires still fit; then
# larger drives of its own function, leaving out the sizes that the flow does
# not use (x1p*, xp*)
proc eco_faster_masters {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> function size strong flavor]} {
    return {}
  }
  set faster [dict get {R {L SL} L {SL} SL {}} $flavor]
  set found {}
  foreach other $faster {
    set name ${function}x$size${strong}_ASAP7_75t_$other
    if {[llength [get_lib_cells -quiet */$name]]} {
      lappend found $name
    }
  }
  set larger {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {[regexp "^${function}x(\\d+)(f?)_ASAP7_75t_${flavor}\$" $name -> other other_strong]
        && ($other > $size || ($other == $size && $other_strong ne "" && $strong eq ""))} {
      lappend larger [list $other $other_strong $name]
    }
  }
  foreach entry [lsort -unique -index 2 [lsort -integer -index 0 $larger]] {
    lappend found [lindex $entry 2]
  }
  return $found
}

# Report whether two masters differ in footprint, and so need new wires
proc eco_new_footprint {master other} {
  regsub {_ASAP7_75t_\w+$} $master {} base
  regsub {_ASAP7_75t_\w+$} $other {} other_base
  return [expr {$base ne $other_base}]
}

# Stages of a path's data part: each cell's output pin after the launching
# register, with its delay, slowest first
proc eco_path_stages {path_end} {
  set stages {}
  set previous ""
  set launch ""
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    set launch [get_full_name [get_cells -of_objects $start]]
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ne $launch} {
        lappend stages [list [expr {$arrival - $previous}] $name]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# Swap cells on the worst setup paths of a corner until the worst
# slack reaches the target (ps, the kit's unit), without lowering hold below
# hold_floor, or below its own worst if that is lower. Returns each changed
# cell's name with 1 where its footprint changed.
proc eco_setup_swap {corner target hold_floor max_changes} {
  set hold_floor [expr {min($hold_floor, [sta::worst_slack -min])}]
  set swapped {}
  set tried {}
  for {set change 0} {$change < $max_changes} {incr change} {
    # Sorted by slack, since each path group gives its own worst path
    set path_end [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path_end slack]
    if {$slack >= $target} {
      break
    }
    # The endpoint may be a port, which get_pins does not find by name
    set endpoint_pin [get_property $path_end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set done 0
    foreach stage [eco_path_stages $path_end] {
      lassign $stage delay name
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      foreach candidate [eco_faster_masters $master] {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set new_slack [get_property $endpoint_pin slack_max]
        set hold [sta::worst_slack -min]
        if {$new_slack > $slack + 0.2 && $hold >= $hold_floor} {
          puts [format "eco: %s %s -> %s (stage %.1f ps), %s slack %.1f -> %.1f ps, hold %.1f ps" \
            $name $master $candidate $delay $endpoint $slack $new_slack $hold]
          lappend swapped [list $name [eco_new_footprint $master $candidate]]
          set done 1
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      puts [format "eco: no swap helps %s at %.1f ps" $endpoint $slack]
      break
    }
  }
  return $swapped
}
