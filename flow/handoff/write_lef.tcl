# Abstract of a final database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Check that the supply pins have shapes, so the abstract carries them
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "handoff: [$block getName] has no $net pin with shapes"
  }
}

# Write the abstract
# Every routing layer that the block uses is blocked whole, as in the partition
# views that the top was built on.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# Put the origin ahead of the abstract
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts $file "# Written by flow/handoff/write_lef.tcl from [file tail $::env(HANDOFF_ODB)]"
puts -nonewline $file $text
close $file
puts "handoff: wrote $::env(HANDOFF_OUT) from $::env(HANDOFF_ODB)"
