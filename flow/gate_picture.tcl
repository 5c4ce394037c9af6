# Pembina-CSB picture of the memory clock gates

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]
set block [ord::get_db_block]

# Find the memory clock gates and the memories
set gates {}
set memories {}
foreach inst [$block getInsts] {
  if {[regexp {u_sram\.u_(clock|read|write)_gate\.u_icg$} [$inst getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
puts "picture: [llength $gates] memory clock gates beside [llength $memories] memories"
if {[llength $gates] != 32} {
  error "picture: the layout does not hold the 32 memory clock gates"
}

# Mark each gate by a square of 5 um on a net of its own
# A gate is under 2 um wide, a pixel or two at this scale, and a highlighted net is drawn at about 40%
# opacity, so each square is laid four times. The net lives only in this session and is never written.
set marks [odb::dbNet_create $block picture_gates]
$marks setSpecial
set mark_wire [odb::dbSWire_create $marks ROUTED]
set mark_layer [[[ord::get_db] getTech] findLayer M7]
set half [ord::microns_to_dbu 2.5]
foreach inst $gates {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set copy 0} {$copy < 4} {incr copy} {
    odb::dbSBox_create $mark_wire $mark_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
      [expr {$y + $half}] STRIPE
  }
}

proc draw {} {
  global memories

  # Hide the routing, the supplies and the filler
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach inst $memories {
    gui::highlight_inst [$inst getName] 5
  }
  gui::highlight_net picture_gates 4
  save_image -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
}

gui::show draw false
