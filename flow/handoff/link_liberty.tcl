# Link a timing model under a wrapper

set level $::env(HANDOFF_LEVEL)

# Write a wrapper with the block's own ports, taken from its netlist
set file [open $::env(HANDOFF_NETLIST)]
set text [read $file]
close $file
set start [string first "module $level" $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  error "handoff: no module $level in $::env(HANDOFF_NETLIST)"
}
set header [string range $text $start $end]
set names [lmap port [split [string range $header [expr {[string first "(" $header] + 1}] end-2] ","] {string trim $port}]
set declarations {}
foreach line [split [string range $text [expr {$end + 1}] [expr {$end + 200000}]] "\n"] {
  set line [string trim $line]
  if {[regexp {^(input|output|inout)\s} $line]} {
    lappend declarations $line
  } elseif {$line ne "" && [llength $declarations] > 0} {
    break
  }
}
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module ${level}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $wrapper "  $declaration"
}
puts $wrapper "  $level u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "handoff: wrapper with [llength $names] ports and [llength $declarations] declarations"

# Read the model alone and link the wrapper
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${level}_wrapper
set cell [get_lib_cells */$level]
if {[llength $cell] != 1 || [get_property [get_cells u_block] is_hierarchical]} {
  error "handoff: u_block is not the library cell $level"
}

# Time the wrapper against its clock ports
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  incr arcs [llength [$arc_set timing_arcs]]
}
create_clock -name core_clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name apb_clk -period 10000 [get_ports pclk]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "handoff: linked %s with %d timing arcs, worst setup %.2f at zero port delays" [get_name $cell] $arcs $worst]
