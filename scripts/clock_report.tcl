# Clock arrivals by sink class

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(DEF)
set corner $::env(CORNER)
set out_file $::env(OUT)

# Pick the corner's Liberty
# The memories have a single typical view, which serves both corners.
if {$corner eq "fast"} {
  set LIB_FILES [lmap lib $LIB_FILES {string map {_SS_ _FF_} $lib}]
}
puts "clock report: $corner corner, [llength $LIB_FILES] Liberty files"

# Read views and layout
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $LIB_FILES {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
puts "clock report: read $def_file, [llength [$block getInsts]] instances"

# Tell a built tree from the bare port net
# Before clock tree synthesis the port net reaches register and memory clock pins directly.
set direct 0
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    incr direct
  }
}
set tree_built [expr {$direct == 0}]
puts "clock report: clk_core port net reaches $direct sequential or memory pins directly"

# Read or estimate parasitics
# Without a SPEF from the sign-off extraction, wires are estimated from the placement even on a
# routed layout. OpenROAD's own extraction with the platform's rules read the clock tree over 100 ps
# faster than the sign-off extraction, and an optimistic report is worse than a pessimistic one.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  source $SET_RC_TCL
  set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $CLOCK_WIRE_LAYER"
}
puts "clock report: parasitics $parasitics"

# Read the functional constraints
set ::clock_tree_built $tree_built
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set out [open $out_file w]
puts $out "corner $corner"
puts $out "tree $tree_built"
puts $out "direct $direct"
puts $out "parasitics $parasitics"
puts $out "cells [llength [$block getInsts]]"
if {!$tree_built} {
  close $out
  puts "clock report: no clock tree, clocks stay ideal"
  exit 0
}
report_wns

# Write one line a sink
proc write_sink {out class pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out "sink $class [get_full_name $pin] $early $late"
}

# Leave out the memories and the clock gates, which all_registers also returns
proc is_register {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {$master ni [list $::DATA_BANK_MASTER $::INDEX_MASTER] && ![string match ICG* $master]}]
}

# Sort the registers by clock
# clk_core also reaches the clk_reg registers through the gate, so those are taken out of its class.
set reg_pins {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
  if {[is_register $pin]} {
    dict set reg_pins [get_full_name $pin] 1
    write_sink $out reg_register $pin
  }
}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[is_register $pin] && ![dict exists $reg_pins [get_full_name $pin]]} {
    write_sink $out core_register $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $DATA_BANK_MASTER" *] -filter "name == clk"] {
  write_sink $out data_bank $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $INDEX_MASTER" *] -filter "name =~ *clk"] {
  write_sink $out index_macro $pin
}
close $out
puts "clock report: wrote $out_file"
