# Pembina-CSB hand-off views read back

source [file join [file dirname [info script]] settings.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "handoff check: $text"
}

# Compare two port lists of {name direction} pairs
proc compare_ports {view reference found} {
  set missing 0
  set wrong 0
  dict for {name direction} $reference {
    if {![dict exists $found $name]} {
      fault "$view has no port $name"
      incr missing
    } elseif {[dict get $found $name] ne $direction} {
      fault "$view gives $name as [dict get $found $name], the block as $direction"
      incr wrong
    }
  }
  set extra 0
  foreach name [dict keys $found] {
    if {![dict exists $reference $name]} {
      fault "$view has port $name, which the block lacks"
      incr extra
    }
  }
  puts [format "handoff check: %s: %d ports against %d of the block, %d missing, %d extra, %d of wrong direction" \
    $view [dict size $found] [dict size $reference] $missing $extra $wrong]
}

# Read the routed block's ports and die
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set ports {}
set signal_ports {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  dict set ports [$bterm getName] $direction
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_ports [$bterm getName] $direction
  }
}
puts [format "handoff check: block %s from %s, die %.3f x %.3f um, %d ports, %d of them signals" \
  [$block getName] $::env(DEF) $die_width $die_height [dict size $ports] [dict size $signal_ports]]

# Read the abstract back
set abstract_lef $::env(ABSTRACT_LEF)
read_lef -library $abstract_lef
set masters {}
foreach lib [[ord::get_db] getLibs] {
  set candidate [$lib findMaster $DESIGN_NAME]
  if {$candidate ne "NULL"} {
    lappend masters $candidate
  }
}
set master [lindex $masters 0]
if {[llength $masters] != 1} {
  fault "$abstract_lef gives [llength $masters] macros named $DESIGN_NAME, not one"
} else {
  set lef_ports {}
  foreach mterm [$master getMTerms] {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_ports "LEF $abstract_lef" $ports $lef_ports

  # Match the size to the die
  set lef_width [expr {double([$master getWidth]) / $units}]
  set lef_height [expr {double([$master getHeight]) / $units}]
  if {abs($lef_width - $die_width) > 1e-6 || abs($lef_height - $die_height) > 1e-6} {
    fault [format "LEF size %.3f x %.3f um differs from the die" $lef_width $lef_height]
  }
  puts [format "handoff check: LEF size %.3f x %.3f um, die %.3f x %.3f um" \
    $lef_width $lef_height $die_width $die_height]

  # Find the supply pins on the top layer
  foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      fault "LEF has no supply pin $supply"
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $PDN_PIN_LAYER} {
      fault "LEF supply pin $supply lies on $layers, not on $PDN_PIN_LAYER"
    }
    puts "handoff check: LEF supply pin $supply [$mterm getSigType] on $layers"
  }

  # List the obstructed layers
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  puts "handoff check: LEF obstructions on [lsort -unique $blocked]"
}

# Read each timing view back
# A view holds the signal ports only, as its cell has no supply pins.
if {[llength $::env(LIBERTY_VIEWS)] == 0} {
  fault "no timing view given"
}
foreach liberty $::env(LIBERTY_VIEWS) {
  set library_name [file rootname [file tail $liberty]]
  read_liberty $liberty
  set cells [get_lib_cells -quiet $library_name/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $DESIGN_NAME} {
    fault "$liberty holds [llength $cells] cells, not one named $DESIGN_NAME"
    continue
  }
  set lib_ports {}
  foreach pin [get_lib_pins $library_name/$DESIGN_NAME/*] {
    if {![$pin is_bus]} {
      dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
  }
  compare_ports "Liberty $liberty" $signal_ports $lib_ports
}

# Read the netlist's port declarations
set netlist $::env(NETLIST)
set netlist_ports {}
set in_module 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp "^module $DESIGN_NAME\\M" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line \
      -> direction range msb lsb name]} {
    if {$range eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {$in_module && [regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $file
compare_ports "netlist $netlist" $signal_ports $netlist_ports

# Write a wrapper around the view for timing it alone
set wrapper [open $::env(WRAPPER) w]
set bus_direction {}
set bus_bits {}
dict for {name direction} $signal_ports {
  set base $name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bus_bits $base $bit
  }
  dict set bus_direction $base $direction
}
puts $wrapper "module ${DESIGN_NAME}_wrapper ([join [dict keys $bus_direction] {, }]);"
dict for {base direction} $bus_direction {
  set range ""
  if {[dict exists $bus_bits $base]} {
    set bits [dict get $bus_bits $base]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $wrapper "  $direction $range$base;"
}
set connections [lmap base [dict keys $bus_direction] { format ".%s(%s)" $base $base }]
puts $wrapper "  $DESIGN_NAME u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "handoff check: wrote $::env(WRAPPER)"

if {[llength $faults]} {
  puts "handoff check: FAIL: [llength $faults] faults"
  exit 1
}
puts "handoff check: PASS"
