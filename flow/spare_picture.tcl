# Pembina-CSB picture of the spare clusters

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]
set block [ord::get_db_block]

# Find the clusters by name, and the memories
set clusters [dict create]
set memories {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
puts "picture: [dict size $clusters] spare clusters beside [llength $memories] memories"
if {![dict size $clusters]} {
  error "picture: the layout holds no spare cluster"
}

# Mark each cluster by a square of 5 um about its centre, on a net of its own
# A highlighted net is drawn at about 40% opacity, so each square is laid four times. The net lives
# only in this session and is never written.
set marks [odb::dbNet_create $block picture_spares]
$marks setSpecial
set mark_wire [odb::dbSWire_create $marks ROUTED]
set mark_layer [[[ord::get_db] getTech] findLayer M7]
set half [ord::microns_to_dbu 2.5]
dict for {cluster insts} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $insts]}]
  set y [expr {$sum_y / [llength $insts]}]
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
  gui::highlight_net picture_spares 4
  save_image -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
}

gui::show draw false
