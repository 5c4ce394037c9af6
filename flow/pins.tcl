# Pembina-CSB pin placement

source [file join [file dirname [info script]] common.tcl]

load_stage 1_1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_uy [microns [$die yMax]]

# Find the central band between the bank rows
set north_banks [find_instances $DATA_BANK_MASTER $NORTH_GROUP.*]
set south_banks [find_instances $DATA_BANK_MASTER $SOUTH_GROUP.*]
set index_macros [find_instances $INDEX_MASTER]
set band_ly [microns [[[lindex $south_banks 0] getBBox] yMax]]
set band_uy [microns [[[lindex $north_banks 0] getBBox] yMin]]
set band [format "%.3f-%.3f" [expr {$band_ly + 2.0}] [expr {$band_uy - 2.0}]]

# Find the sequencer's channel, the north channel nearest the middle of the index row
set index_lx [microns [[[lindex $index_macros 0] getBBox] xMin]]
set index_ux [microns [[[lindex $index_macros end] getBBox] xMax]]
set index_middle [expr {($index_lx + $index_ux) / 2.0}]
set best_distance 1e9
foreach inst $north_banks {
  set channel_ux [microns [[$inst getBBox] xMin]]
  set channel_lx [expr {$channel_ux - $BANK_CHANNEL}]
  set distance [expr {abs(($channel_lx + $channel_ux) / 2.0 - $index_middle)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set desc_region [format "%.3f-%.3f" [expr {$channel_lx + 1.0}] [expr {$channel_ux - 1.0}]]
  }
}
puts "central band $band um, descriptor pins over $desc_region um"

# Draw each pin's shape as a pin file gives it: name, layer, rectangle in um and status
proc place_pins_from_file {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set placed 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [llength [$bterm getBPins]] || $status ni {PLACED FIXED}} {
      error "pins: $path: no port or layer, or a port placed twice: $line"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    # The database's FIRM status is written to DEF as FIXED
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "pins: $path has no shape for port [$bterm getName]"
    }
  }
  puts "pins: $placed ports placed from $path"
}

# A layout that must keep another's pins draws each where that layout has it
if {[info exists PIN_PLACEMENT] && $PIN_PLACEMENT ne ""} {
  place_pins_from_file $PIN_PLACEMENT
} else {
  # Put the clock and resets beside the southwest corner
  set x [expr {$die_lx + 2.0}]
  foreach port $CLOCK_PORTS {
    place_pin -pin_name $port -layer [lindex $IO_PLACER_V 0] -location [list $x $die_ly] \
      -force_to_die_boundary
    set x [expr {$x + 1.0}]
  }

  # Constrain each interface to its edge
  set south_ports [get_ports {axil_* scan_*}]
  set_io_pin_constraint -pin_names $south_ports -region bottom:[format "%.3f-%.3f" [expr {$x + 1.0}] $SOUTH_PIN_SPAN]
  set_io_pin_constraint -pin_names [get_ports ing_*] -region left:$band
  set_io_pin_constraint -pin_names [get_ports desc_*] -region top:$desc_region
  set_io_pin_constraint -pin_names [get_ports gth_*] -region right:$band

  place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -write_pin_placement $REPORT_DIR/pins.tcl
}

save_stage 1_2_pins
