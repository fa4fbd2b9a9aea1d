# Liberty of one corner

# Read the kit's cells, the SRAM views and, at the top, the partition's view
proc handoff_read_libraries {level corner} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir [file join $flow_home platforms asap7 lib NLDM]
  set root [file normalize [file join [file dirname [info script]] .. ..]]
  # Name the platform's own files, since the kit holds a later SIMPLE_RVT_FF
  # file beside the one that the flow and sign-off read
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries [file join $lib_dir asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz]
    }
    lappend libraries [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  if {$level eq "rem_cluster"} {
    lappend libraries [file join $lib_dir fakeram7_256x32.lib] [file join $lib_dir fakeram7_256x34.lib]
  } else {
    set view [dict get {SS slow TT typ FF fast} $corner]
    lappend libraries [file join $lib_dir fakeram7_128x64.lib] [file join $root views fakeregfile_128x64.lib] \
      [file join $::env(HANDOFF_VIEWS) rem_cluster_$view.lib]
  }
  foreach library $libraries {
    if {![file exists $library]} {
      error "handoff: no Liberty file $library"
    }
    read_liberty $library
  }
  puts "handoff: read [llength $libraries] Liberty files at $corner"
}
