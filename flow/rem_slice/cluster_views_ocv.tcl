# On-chip variation in the partition views
#
# write_timing_model takes nominal delays: the partition's own derates
# (0.95 early, 1.05 late) are not in its arcs. At the top, the global derate
# then scales a whole output arc by 0.95 or 1.05 and leaves the input
# constraints as written, while inside the partition the early and late
# clock latencies to one register differ by more than that (382.5 and
# 451.6 ps at the slow corner on cluster-18). On cluster-18's views the top
# read the setup and hold constraints of an input, and the early
# clock-to-output of an output, each 31 to 33 ps better than the partition's
# own derated timing; flat timing showed it as misses at the slow corner
# (setup -34.7 ps into a scan input, hold -8.9 ps from a hit output).
#
# Here, with the partition's derates in place and its port budgets and clock
# margins taken away, each input's setup and hold constraints are measured
# from an ideal edge at the pin, and the view's are raised to them wherever
# they are smaller. An output arc holds one table for early and late paths,
# so its spread is left to the top's constraints, which derate the
# partition's arcs by factors of their own (partition_early_derate and
# partition_late_derate in the top's SDC). The factors that each output
# needs are measured here from its derated and nominal arrivals, and the
# view is refused when the top's are too narrow.

# Timing types in the view that bound the late and the early arrival at an input
set cluster_views_late_checks {setup_rising recovery_rising}
set cluster_views_early_checks {hold_rising removal_rising}

# Worst slack at a port for one edge or both, or "" where no path is constrained
# The port's own slack matches the worst path's (find_timing_paths gave the
# same figures to 0.1 fs on four ports) and takes no path search.
proc cluster_views_slack {port min_max {edge ""}} {
  set slack [get_property $port slack_${min_max}[expr {$edge eq "" ? "" : "_$edge"}]]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# A number from the top's SDC, "set NAME VALUE"
proc cluster_views_sdc_value {sdc name} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp "\nset $name (\[0-9.\]+)" $text -> value]} {
    error "cluster views: no 'set $name' in $sdc"
  }
  return $value
}

proc cluster_views_ocv {lib_path corner top_sdcs transitions clock_limit} {
  global cluster_views_late_checks cluster_views_early_checks
  set early_factor 0.0
  set late_factor 1e9
  foreach sdc $top_sdcs {
    set early_factor [expr {max($early_factor, [cluster_views_sdc_value $sdc partition_early_derate])}]
    set late_factor [expr {min($late_factor, [cluster_views_sdc_value $sdc partition_late_derate])}]
  }

  # Constraints and arcs from an ideal edge at each pin, with no clock margin
  set clock [get_clocks core_clk]
  set period [get_property $clock period]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  unset_input_delay $inputs
  unset_output_delay $outputs
  unset_clock_uncertainty -setup -hold [all_clocks]
  set_input_delay 0 -clock $clock $inputs

  # Required setup and hold constraint of each input and edge, with the
  # derates, at each transition of the index: the edge at a partition pin
  # slows the first cell inside (a 37 ps edge added 13 ps into a scan
  # input). Hold is measured with the clock pin's edge at its limit, which
  # delays the registers inside; setup with an ideal clock edge.
  set required [dict create]
  foreach transition $transitions {
    set_input_transition $transition $inputs
    foreach side {late early} min_max {max min} clock_edge [list 0 $clock_limit] {
      set_input_transition $clock_edge [get_ports clk]
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set slack [cluster_views_slack $port $min_max $edge]
          if {$slack ne ""} {
            dict set required $name $side $edge $transition \
              [expr {$side eq "late" ? $period - $slack : -$slack}]
          }
        }
      }
    }
  }
  set_input_transition 0 $inputs
  set_input_transition 0 [get_ports clk]

  # Early and late arrival of each output, with the derates and without
  # The late arrival is taken with the clock pin's edge at its limit, which
  # delays the registers inside, and the early one with an ideal edge.
  set_output_delay 0 -clock $clock $outputs
  set arrivals [dict create]
  foreach min_max {max min} clock_edge [list $clock_limit 0] {
    set_input_transition $clock_edge [get_ports clk]
    foreach port $outputs {
      set slack [cluster_views_slack $port $min_max]
      if {$slack ne ""} {
        dict set arrivals [get_full_name $port] $min_max [expr {$min_max eq "max" ? $period - $slack : $slack}]
      }
    }
  }
  set_input_transition 0 [get_ports clk]
  unset_timing_derate
  set worst_early 1.0
  set worst_late 1.0
  set early_port ""
  set late_port ""
  foreach name [dict keys $arrivals] {
    if {![dict exists $arrivals $name max] || ![dict exists $arrivals $name min]} {
      continue
    }
    set late [dict get $arrivals $name max]
    set early [dict get $arrivals $name min]
    set late_nominal [cluster_views_slack [get_ports $name] max]
    if {$late_nominal eq ""} {
      continue
    }
    set nominal [expr {$period - $late_nominal}]
    if {$nominal <= 0} {
      continue
    }
    if {$early / $nominal < $worst_early} {
      set worst_early [expr {$early / $nominal}]
      set early_port $name
    }
    if {$late / $nominal > $worst_late} {
      set worst_late [expr {$late / $nominal}]
      set late_port $name
    }
  }
  puts [format "cluster views: %s outputs need an early derate of %.4f (%s) and a late one of %.4f (%s); the top gives %s and %s" \
          $corner $worst_early $early_port $worst_late $late_port $early_factor $late_factor]
  if {$early_factor > $worst_early || $late_factor < $worst_late} {
    error "cluster views: the partition derates of the top's SDCs ($early_factor, $late_factor) are narrower than the $corner outputs need"
  }

  # Write each input's constraints as tables over the edge at the pin
  set file [open $lib_path]
  set lines [split [read $file] "\n"]
  close $file
  set index [join [lmap transition $transitions {format %.1f $transition}] ", "]
  set out {}
  set pin ""
  set type ""
  set edge ""
  set tables 0
  set largest 0.0
  set largest_pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      set side [expr {[lsearch $cluster_views_late_checks $type] >= 0 ? "late" :
                      [lsearch $cluster_views_early_checks $type] >= 0 ? "early" : ""}]
      if {$side ne ""} {
        set line "${indent}${edge}_constraint(cluster_views_input_edge) \{"
        lappend out $line "$indent  index_1(\"$index\");"
        set pending $side
        continue
      }
    } elseif {[info exists pending] && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent written]} {
      set side $pending
      unset pending
      set other [expr {$edge eq "rise" ? "fall" : "rise"}]
      if {[dict exists $required $pin $side $edge]} {
        set measured [dict get $required $pin $side $edge]
      } elseif {[dict exists $required $pin $side $other]} {
        set measured [dict get $required $pin $side $other]
      } else {
        error "cluster views: $corner view has a $side constraint on $pin, which no derated path explains"
      }
      set values {}
      dict for {transition value} $measured {
        # Never below the model's own figure
        set value [expr {max($value, $written)}]
        lappend values [format %.5f $value]
        if {$transition == [lindex $transitions 0] && $value - $written > $largest} {
          set largest [expr {$value - $written}]
          set largest_pin "$pin ($side, $edge)"
        }
      }
      lappend out "${indent}values(\"[join $values {, }]\");"
      incr tables
      continue
    } elseif {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
      lappend out "${indent}lu_table_template(cluster_views_input_edge) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"$index\");" "${indent}\}"
    }
    lappend out $line
  }
  if {$tables == 0} {
    error "cluster views: no input constraint found in $lib_path"
  }
  set file [open $lib_path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "cluster views: %s: %d input constraints written as tables over the edge at the pin, the largest rise at the sharpest edge %.1f ps at %s" \
          $corner $tables $largest $largest_pin]
}
