# Resolved constraints of one mode and corner

source [file join [file dirname [info script]] libraries.tcl]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

# Read the cells, the database and its parasitics
handoff_read_libraries $level $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the sign-off constraints with the switches as sign-off leaves them
# The flow's scan switches stay unset, so scan_en is held in both modes, and
# the port budgets count from the built tree's mean arrival.
foreach name {SLICE_SCAN_FREE CLUSTER_SCAN_FREE CLUSTER_ABSTRACT} {
  unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
source $source_sdc
puts "handoff: read $source_sdc for $level, $mode mode, $corner"

# Write what the timer holds, every value resolved
set written $out.written
write_sdc -no_timestamp -digits 6 $written

# Put a title and the units ahead of the constraints
set file [open $written]
set text [read $file]
close $file
file delete $written
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text] || [string first "env(" $text] >= 0} {
  error "handoff: $written still sources a file or reads the environment"
}
set file [open $out w]
puts $file "# $level constraints, $mode mode, $corner corner (ps, fF)"
puts $file "# Written by flow/handoff/write_sdc.tcl from [file tail $source_sdc] on the final database"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "handoff: wrote $out"

# Report the clock insertion at the registers and the block pins
# Early and late arrivals carry the derates, and their midpoint is the
# nominal insertion that the port budgets count from.
if {[info exists ::env(HANDOFF_CLOCKS)]} {
  set report [open $::env(HANDOFF_CLOCKS) w]
  puts $report "# $level clock insertion, $corner corner, from the clock port to each clock pin (ps, rising edge)"
  set blocks {}
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      lappend blocks [list [get_full_name $pin] [get_name $clocks] $early [expr {($early + $late) / 2}] $late]
    } else {
      dict lappend registers [get_name $clocks] [list $early [expr {($early + $late) / 2}] $late]
    }
  }
  dict for {clock arrivals} $registers {
    set middles [lmap arrival $arrivals {lindex $arrival 1}]
    puts $report [format "registers %s %d early %.1f nominal %.1f to %.1f, mean %.1f late %.1f" $clock [llength $arrivals] \
                    [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]] \
                    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
                    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
                    [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 2}]]]
  }
  foreach block [lsort -index 0 $blocks] {
    puts $report [format "pin %s %s early %.1f nominal %.1f late %.1f" {*}$block]
  }
  close $report
  puts "handoff: wrote $::env(HANDOFF_CLOCKS)"
}
