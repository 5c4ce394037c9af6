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

# Describe a pin's shapes by layer, edge and centre, in um
proc place {shapes} {
  set words {}
  foreach shape [lsort -unique $shapes] {
    lassign $shape layer x1 y1 x2 y2
    set edge inside
    if {$x1 == 0} {
      set edge west
    } elseif {$x2 == $::die_nm_x} {
      set edge east
    } elseif {$y1 == 0} {
      set edge south
    } elseif {$y2 == $::die_nm_y} {
      set edge north
    }
    lappend words [format "%s %s (%.3f, %.3f)" $layer $edge [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
  }
  return [join $words ", "]
}

# Compare each pin's shapes with the block's
proc compare_shapes {view reference found} {
  set compared 0
  set moved 0
  dict for {name shapes} $reference {
    if {![dict exists $found $name]} {
      continue
    }
    incr compared
    if {[lsort -unique [dict get $found $name]] ne [lsort -unique $shapes]} {
      fault "$view pin $name lies at [place [dict get $found $name]], the block's at [place $shapes]"
      incr moved
    }
  }
  puts [format "handoff check: %s: %d pins compared by layer, edge and position, %d differ" $view $compared $moved]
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

# Collect the block's pin shapes in nm from the die's lower left corner
proc nm {value} {
  expr {round(double($value) * 1000.0 / $::units)}
}
set die_nm_x [nm [expr {[$die xMax] - [$die xMin]}]]
set die_nm_y [nm [expr {[$die yMax] - [$die yMin]}]]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set block_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend block_shapes [$bterm getName] [list [[$box getTechLayer] getName] \
        [nm [expr {[$box xMin] - $die_x0}]] [nm [expr {[$box yMin] - $die_y0}]] \
        [nm [expr {[$box xMax] - $die_x0}]] [nm [expr {[$box yMax] - $die_y0}]]]
    }
  }
}
set shape_count [llength [concat {*}[dict values $block_shapes]]]
puts "handoff check: block pins have $shape_count shapes"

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

  # Compare every pin's layer, edge and position
  set lef_shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend lef_shapes [$mterm getName] [list [[$box getTechLayer] getName] \
          [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
      }
    }
  }
  compare_shapes "LEF $abstract_lef" $block_shapes $lef_shapes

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

# Read the GDS's outline, pin shapes and labels
set gds $::env(GDS)
set gds_list $::env(GDS_PINS)
if {[catch {exec $::env(PYTHON) [file join [file dirname [info script]] handoff_gds_pins.py] \
    --gds $gds --lyt $KLAYOUT_TECH --out $gds_list} message]} {
  fault "GDS $gds can't be read: $message"
} else {
  puts "handoff check: $message"
  set outlines {}
  set gds_shapes {}
  set labels {}
  set file [open $gds_list]
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      top {
        if {[lindex $line 1] ne $DESIGN_NAME} {
          fault "GDS top cell is [lindex $line 1], not $DESIGN_NAME"
        }
      }
      outline { lappend outlines [lrange $line 2 end] }
      shape { lappend gds_shapes [lrange $line 1 end] }
      label { dict lappend labels [lindex $line 1] [lrange $line 2 end] }
      default { fault "unreadable line in $gds_list: $line" }
    }
  }
  close $file

  # Match the outline to the die
  if {$outlines ne [list [list 0 0 $die_nm_x $die_nm_y]]} {
    fault "GDS outline [join $outlines {, }] nm differs from the die, 0 0 $die_nm_x $die_nm_y nm"
  }
  puts [format "handoff check: GDS outline %s nm, die 0 0 %d %d nm" [join $outlines {, }] $die_nm_x $die_nm_y]

  # Find every pin shape of the block in the GDS, and no other
  set unmatched [lsort [concat {*}[dict values $block_shapes]]]
  set extra 0
  foreach shape [lsort $gds_shapes] {
    set at [lsearch -exact $unmatched $shape]
    if {$at < 0} {
      fault "GDS pin shape $shape (nm) belongs to no pin of the block"
      incr extra
    } else {
      set unmatched [lreplace $unmatched $at $at]
    }
  }
  foreach shape $unmatched {
    fault "GDS lacks the pin shape $shape (nm) of the block"
  }

  # Name each pin by a label inside one of its shapes
  set found {}
  dict for {name shapes} $block_shapes {
    if {![dict exists $labels $name]} {
      continue
    }
    set placed {}
    foreach label [dict get $labels $name] {
      lassign $label layer x y
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$layer eq $shape_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend placed $shape
        }
      }
    }
    dict set found $name [expr {[llength $placed] ? $shapes : [lmap label [dict get $labels $name] {
      lassign $label layer x y
      list $layer $x $y $x $y
    }]}]
  }
  set gds_ports [dict map {name shapes} $found { dict get $ports $name }]
  foreach name [dict keys $labels] {
    if {![dict exists $ports $name]} {
      dict set gds_ports $name label
    }
  }
  compare_ports "GDS $gds" $ports $gds_ports
  compare_shapes "GDS $gds" $block_shapes $found
  puts [format "handoff check: GDS %d pin shapes against %d of the block, %d missing, %d extra" \
    [llength $gds_shapes] $shape_count [llength $unmatched] $extra]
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
