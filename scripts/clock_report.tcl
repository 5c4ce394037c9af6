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
# Spare flops, which no path reaches, form a class of their own.
set reg_pins {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
  if {[is_register $pin]} {
    dict set reg_pins [get_full_name $pin] 1
    write_sink $out [expr {[string match spare_* [get_full_name $pin]] ? "spare_flop" : "reg_register"}] $pin
  }
}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[is_register $pin] && ![dict exists $reg_pins [get_full_name $pin]]} {
    write_sink $out [expr {[string match spare_* [get_full_name $pin]] ? "spare_flop" : "core_register"}] $pin
  }
}
set memory_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $DATA_BANK_MASTER" *] -filter "name == clk"] {
  write_sink $out data_bank $pin
  lappend memory_pins $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $INDEX_MASTER" *] -filter "name =~ *clk"] {
  write_sink $out index_macro $pin
  lappend memory_pins $pin
}

# Record the driver of each memory clock pin
# Releases up to 2.0 drive these pins with buffers and release 2.1 with clock gates. The script
# judges which from these lines, so they are written for every layout.
set gates {}
foreach pin $memory_pins {
  set drivers {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $drivers] != 1} {
    puts $out "driver [get_full_name $pin] - - [llength $drivers]"
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  puts $out "driver [get_full_name $pin] [get_full_name $cell] $master 1"
  if {[string match ICG* $master]} {
    dict set gates [get_full_name $cell] $cell
  }
}

# Record every memory clock gate, by name or by the pin it drives
foreach cell [get_cells -quiet {*.u_sram.u_clock_gate.u_icg *.u_sram.u_read_gate.u_icg *.u_sram.u_write_gate.u_icg}] {
  dict set gates [get_full_name $cell] $cell
}
dict for {name cell} $gates {
  set loads {}
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net ne ""} {
    foreach pin [get_pins -of_objects $net -filter "direction != output"] {
      lappend loads [get_full_name $pin]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend loads [get_full_name $port]
    }
  }
  puts $out "gate $name [get_property $cell ref_name] [join $loads]"
  write_sink $out gate_input [get_pins -of_objects $cell -filter "name == CLK"]
}
puts "clock report: [llength $memory_pins] memory clock pins, [dict size $gates] memory clock gates"

# Find the port registers
# A register counts when its data input (D, or SI of a scan register) is reached from an input
# port, or its output reaches an output port, through logic only. The trace stops at constant
# pins, so scan_en and scan_mode, held by the functional constraints, reach no register.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] in {D SI} && [is_register $pin]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port] && [is_register $pin]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach name [dict keys $port_registers] {
  puts $out "port_register $name"
}
puts "clock report: [dict size $port_registers] port registers"
close $out
puts "clock report: wrote $out_file"
