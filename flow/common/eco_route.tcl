# Legalization and incremental routing for the repair stages of both levels
# The caller has read the routed database, removed the fill and started an
# incremental global route before its edits.

# Legalize the changed cells, with every other cell held in place
# The flow's detailed placement pads each cell by a site on each side, which
# keeps neighbouring M1 pins apart; a repair cell placed without it can abut
# a routed cell and take away that cell's pin access.
proc eco_legalize {block changed_insts} {
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Collect the signal nets of instances
proc eco_inst_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Find the pins that the router reported without an access point
proc eco_pins_without_access {log} {
  set pins {}
  if {![file exists $log]} {
    return $pins
  }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Find a pin by the name that the router prints
# The router escapes brackets, as the database holds the names of this
# flow's instances; the name is tried as printed and without the escapes.
proc eco_find_iterm {block name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $name [expr {$split + 1}] end]]
    }
  }
  return "NULL"
}

# Reroute the nets of the changed cells, their neighbours' nets and any
# further nets given, then fill again
# A cell placed or widened beside a routed cell can block the access points
# of that cell's pins, and the router then stops with DRT-1231 on nets that
# were not touched. Every signal net of a cell within a row height of a
# changed cell is routed again. Should the router still stop so, the stage
# stops, and its next attempt reroutes the nets of the pins named.
proc eco_reroute {block changed_insts extra_nets log} {
  set changed_nets [concat $extra_nets [eco_inst_nets $changed_insts]]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.27 * $dbu)}]
  set boxes {}
  foreach inst $changed_insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact $changed_insts $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend neighbours $inst
        break
      }
    }
  }
  set changed_nets [lsort -unique [concat $changed_nets [eco_inst_nets $neighbours]]]

  # Nets of the pins that an earlier attempt of this stage found without
  # access (its log kept as LOG.previous), which would stop the router again
  foreach name [eco_pins_without_access $log.previous] {
    set iterm [eco_find_iterm $block $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  set changed_nets [lsort -unique $changed_nets]
  set rerouted 0
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [llength $neighbours] cells beside the changed ones, $rerouted nets to reroute"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # A router stopped by DRT-1231 keeps the wires of its first passes, and
  # routed again in the same session it leaves their violations standing
  # (1,009 shorts and spacing violations on slice-28 over 64 passes). The
  # stage stops instead, and flow/common/eco_attempts.sh runs it again with
  # the log kept as LOG.previous, whose pins' nets then lose their wires
  # before the first pass.
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    flush stdout
    set pins [eco_pins_without_access $log]
    if {[string match *DRT-1231* $message] && [llength $pins] > 0} {
      puts "eco: DRT-1231 on [llength $pins] pins ([join $pins {, }]); the stage stops, to run again with their nets rerouted from the start"
    }
    error "eco: detailed route stopped: $message"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
  }
  puts "eco: detailed route left $violations violations ($drc_report)"
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
