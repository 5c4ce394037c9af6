# Pembina-CSB hand-off timing sessions

source [file join [file dirname [info script]] settings.tcl]

# Open the routed block with the cells of one corner
# The memories have a typical view only, and it serves at every corner.
proc open_block {def corner} {
  global TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES FAST_LIB_FILES
  switch -- $corner {
    ss { set libs $LIB_FILES }
    tt { set libs [string map {_SS_ _TT_} $LIB_FILES] }
    ff { set libs $FAST_LIB_FILES }
    default { error "handoff: unknown corner $corner" }
  }
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEFS $MACRO_LEFS] {
    read_lef $lef
  }

  # Take the clock gates from run-time copies without the state condition on their clock arc
  # The timer passes no rising edge through a gate whose enable or test enable is held at 1 while the
  # arc has that condition, so in mode shift every register behind a gate would go unclocked.
  set copies [expr {[info exists ::env(CELL_COPIES)] ? $::env(CELL_COPIES) : ""}]
  if {$copies ne ""} {
    set libs [lmap lib $libs {
      set copy [file join $copies [file tail $lib]]
      expr {[file exists $copy] ? $copy : $lib}
    }]
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "handoff: no view $lib for corner $corner"
    }
    read_liberty $lib
  }
  read_def $def
}

# Time the clocks as built, as the sign-off does
proc time_as_built {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Write the worst setup and hold slack through every signal port, in ps
# A port that reaches no timed path reads as a large negative slack with a reference pin and as INF
# without one, so a slack below zero or infinite is taken from a path search instead, and a port
# without a path is written as none.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] in {input output} && $name ni $clock_ports} {
      dict set ports $name $port
    }
  }
  set out [open $file_name w]
  set searched 0
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || $slack < 0 || $slack > 1e20} {
        set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        incr searched
      }
      lappend slacks $slack
    }
    puts $out "$name [join $slacks]"
  }
  close $out
  puts "handoff: $searched port slacks taken from a path search"
  return [dict size $ports]
}
