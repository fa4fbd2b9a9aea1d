# Picture of the slice from a placed or routed database

# Load the database
read_db $::env(SLICE_ODB)

# Show cells, macros and pins, without the supply grid and wires
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}

# Draw every standard cell, which a small picture would otherwise leave out
lappend options -display_option [list "Misc/Detailed view" true]

# Write a small picture for the documents
file mkdir [file dirname $::env(SLICE_IMAGE)]
save_image -width 360 {*}$options $::env(SLICE_IMAGE)
puts "wrote $::env(SLICE_IMAGE)"
