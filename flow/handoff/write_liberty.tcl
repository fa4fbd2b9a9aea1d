# Timing model of one corner

source [file join [file dirname [info script]] libraries.tcl]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Read the cells, the database and its parasitics
handoff_read_libraries $level $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints of this corner without the port drivers
# write_timing_model would count a driving cell into every arc.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
set undriven $out.sdc
set file [open $undriven w]
puts $file [join $kept "\n"]
close $file
read_sdc $undriven
file delete $undriven
puts "handoff: read $::env(HANDOFF_SDC) without its $dropped set_driving_cell lines"

# Write the model and say where it came from
write_timing_model -library_name ${level}_$corner $out
set file [open $out]
set text [read $file]
close $file
set origin "Written by flow/handoff/write_liberty.tcl from [file tail $::env(HANDOFF_ODB)] and [file tail $::env(HANDOFF_SDC)]"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$origin\";" text]} {
  error "handoff: no comment attribute in $out"
}
set file [open $out w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $out"
