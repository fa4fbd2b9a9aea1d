# Rename the clock nets that share their driver's name

# A database built before the suffix in post_cts.tcl has a wire and a cell of
# one name, which no netlist reader accepts. Net names don't reach the guides.
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_(trunk|partition|delay)_} $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "rename: $renamed clock nets renamed"
write_db $::env(RENAME_ODB)
