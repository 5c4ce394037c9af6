# Pembina-CSB floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
set block [ord::get_db_block]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the target utilization on a die of the given aspect
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set ratio $DIE_ASPECT_RATIO
set margin $CORE_MARGIN
set b [expr {2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round(($ratio * $die_height - 2.0 * $margin) / $site_width)}]
puts "outline at $CORE_UTILIZATION%: $rows rows of $sites sites"

# Keep the frozen outline where one is set
if {[info exists CORE_ROWS]} {
  set rows $CORE_ROWS
  set sites $CORE_SITES
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $MAKE_TRACKS

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Find the memories by master and group
set north_banks [find_instances $DATA_BANK_MASTER $NORTH_GROUP.*]
set south_banks [find_instances $DATA_BANK_MASTER $SOUTH_GROUP.*]
set index_macros [find_instances $INDEX_MASTER]
if {[llength $north_banks] != 6 || [llength $south_banks] != 6 || [llength $index_macros] != 10} {
  error "floorplan: found [llength $north_banks] north banks, [llength $south_banks] south banks, [llength $index_macros] index macros"
}
set bank_master [[lindex $north_banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set index_master [[lindex $index_macros 0] getMaster]
set index_width [microns [$index_master getWidth]]
set index_height [microns [$index_master getHeight]]

# Snap a coordinate down to a grid
proc snap_down {value pitch {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

# Lay both bank rows from the east edge, so the spare width widens the west channel
set west_channel [expr {$core_ux - $core_lx - 6 * ($bank_width + $BANK_CHANNEL) + $BANK_CHANNEL}]
if {$west_channel < $BANK_CHANNEL} {
  error "floorplan: core is [format %.1f [expr {$core_ux - $core_lx}]] um wide, too narrow for six banks and their channels"
}
puts [format "west channel %.2f um" $west_channel]

# Keep the macros' M4 pins on the M4 tracks (pitch 0.048, offset 0.012), mirrored or not
set track_pitch 0.048
set south_y [snap_down $core_ly $track_pitch]
if {$south_y < $core_ly} {
  set south_y [expr {$south_y + $track_pitch}]
}
set north_y [snap_down [expr {$core_uy - $bank_height}] $track_pitch 0.024]
set bank_x {}
for {set k 0} {$k < 6} {incr k} {
  set x [expr {$core_ux - (6 - $k) * $bank_width - (5 - $k) * $BANK_CHANNEL}]
  lappend bank_x [snap_down $x $site_width $core_lx]
}

# Place the north row mirrored and the south row as drawn
foreach inst $north_banks x $bank_x {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $NORTH_BANK_ORIENT
}
foreach inst $south_banks x $bank_x {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $SOUTH_BANK_ORIENT
}

# Centre the index row in the band, each macro with its channel to the west
# The index pins are 24 nm wide at the macro's edge. Each macro's x is kept on one phase of the site,
# M3 and M5 grids, because on the other phases the router's pin access crossed the macro's own supply
# rails and left several hundred violations per macro.
set band_ly [expr {$south_y + $bank_height}]
set band_uy $north_y
set index_y [snap_down [expr {($band_ly + $band_uy - $index_height) / 2.0}] $track_pitch]
set index_row_width [expr {10 * ($index_width + $INDEX_CHANNEL)}]
set index_start [expr {($core_lx + $core_ux - $index_row_width) / 2.0}]
set k 0
foreach inst $index_macros {
  set x [expr {$index_start + $k * ($index_width + $INDEX_CHANNEL) + $INDEX_CHANNEL}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $INDEX_X_GRID $INDEX_X_PHASE] $index_y] \
    -orientation $INDEX_ORIENT
  incr k
}
puts [format "central band %.2f to %.2f um, index row at %.2f um" $band_ly $band_uy $index_y]

# Keep the read select out of the far ends of the bank channels
# Each bank's read data pins fill the 37 um of its pin edge next to the die edge. Left to the placer,
# a row's read select gathers in one channel there, and the read bits of five banks converge on M6,
# the only horizontal layer over the banks, in that strip alone. Kept out, the select stands further
# towards the band, and the read bits can cross the row at other heights. The blockages are soft, so
# that hold and repair buffers may still stand next to the pins.
set far_depth [expr {$READ_PIN_DEPTH + $MACRO_ROWS_HALO_Y}]
set blocked 0
foreach x $bank_x {
  set channel_lx [expr {max($core_lx, $x - $BANK_CHANNEL)}]
  foreach {ly uy} [list $core_ly [expr {$south_y + $far_depth}] [expr {$north_y + $bank_height - $far_depth}] $core_uy] {
    set blockage [odb::dbBlockage_create $block [dbu $channel_lx] [dbu $ly] [dbu $x] [dbu $uy]]
    $blockage setSoft
    incr blocked
  }
}
puts [format "floorplan: %d soft blockages, %.1f um deep, at the far ends of the bank channels" $blocked $far_depth]

# Fix every macro where it stands
foreach inst [concat $north_banks $south_banks $index_macros] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and place taps and end caps
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

save_stage 1_1_floorplan
