# Pembina-CSB floorplan picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout as DEF
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]
set block [ord::get_db_block]

# Sort the instances into the groups of the floorplan
set even_banks {}
set odd_banks {}
set index_macros {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $DATA_BANK_MASTER && [string match $NORTH_GROUP.* $name]} {
    lappend even_banks $inst
  } elseif {[$master getName] eq $DATA_BANK_MASTER && [string match $SOUTH_GROUP.* $name]} {
    lappend odd_banks $inst
  } elseif {[$master getName] eq $INDEX_MASTER} {
    lappend index_macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend logic_cells $inst
  }
}
puts "picture: [llength $even_banks] even banks, [llength $odd_banks] odd banks,\
  [llength $index_macros] index macros, [llength $logic_cells] logic cells"
if {[llength $even_banks] != 6 || [llength $odd_banks] != 6 || [llength $index_macros] != 10} {
  error "picture: the layout does not hold the 6 + 6 banks and 10 index macros of the floorplan"
}

# Take the trunk as the nets of the trunk rule, from the clock port to the taps
set trunk_nets {}
set trunk_buffers {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $CLOCK_TRUNK_NDR} {
    continue
  }
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    lappend trunk_buffers [$iterm getInst]
  }
}
set trunk_buffers [lsort -unique $trunk_buffers]

# Copy the trunk's wires 1.6 um wide onto a net of its own
# A highlighted net is drawn at its true width, under one pixel at this scale, and at about 40%
# opacity, so each box of the copy is laid four times. The copy lives only in this session and is
# never written.
set trunk_copy [odb::dbNet_create $block picture_trunk]
$trunk_copy setSpecial
set copy_wire [odb::dbSWire_create $trunk_copy ROUTED]
set copy_layer [[[ord::get_db] getTech] findLayer [lindex $CLOCK_TRUNK_LAYERS end]]
set half_width [ord::microns_to_dbu 0.8]
set segments 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set x_mid [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y_mid [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getDX] > [$shape getDY]} {
        set box [list [$shape xMin] [expr {$y_mid - $half_width}] [$shape xMax] [expr {$y_mid + $half_width}]]
      } else {
        set box [list [expr {$x_mid - $half_width}] [$shape yMin] [expr {$x_mid + $half_width}] [$shape yMax]]
      }
      for {set copy 0} {$copy < 4} {incr copy} {
        odb::dbSBox_create $copy_wire $copy_layer {*}$box STRIPE
      }
      incr segments
    }
  }
}
puts "picture: trunk of [llength $trunk_nets] nets, [llength $trunk_buffers] buffers, $segments wire segments"
if {$segments == 0} {
  error "picture: no routed net carries the trunk rule $CLOCK_TRUNK_NDR"
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc label_at {x y text {size 11} {anchor center}} {
  add_label -position [list $x $y] -anchor $anchor -color white -size $size $text
}

proc draw {} {
  global block even_banks odd_banks index_macros logic_cells trunk_buffers CLOCK_PORT

  # Hide the routing, the supplies, the blockages and the filler
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Colour the cells, the three macro groups and the trunk
  foreach inst $logic_cells {
    gui::highlight_inst [$inst getName] 5
  }
  foreach inst $even_banks {
    gui::highlight_inst [$inst getName] 1
  }
  foreach inst $odd_banks {
    gui::highlight_inst [$inst getName] 2
  }
  foreach inst $index_macros {
    gui::highlight_inst [$inst getName] 3
  }
  foreach inst $trunk_buffers {
    gui::highlight_inst [$inst getName] 4
  }
  gui::highlight_net picture_trunk 4

  # Number each bank and index macro as in its instance name
  foreach inst [concat $even_banks $odd_banks] {
    lassign [box_of $inst] lx ly ux uy
    regexp {\[(\d+)\\?\]} [$inst getName] -> number
    label_at [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] "bank $number"
  }
  foreach inst $index_macros {
    lassign [box_of $inst] lx ly ux uy
    regexp {\[(\d+)\\?\]} [$inst getName] -> number
    label_at [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $number
  }

  # Name the bank groups in the west channel
  set core [$block getCoreArea]
  set banks_lx 1e9
  foreach inst [concat $even_banks $odd_banks] {
    set banks_lx [expr {min($banks_lx, [lindex [box_of $inst] 0])}]
  }
  set west_x [expr {([ord::dbu_to_microns [$core xMin]] + $banks_lx) / 2}]
  lassign [box_of [lindex $even_banks 0]] north_lx north_ly north_ux north_uy
  lassign [box_of [lindex $odd_banks 0]] south_lx south_ly south_ux south_uy
  set north_y [expr {($north_ly + $north_uy) / 2}]
  set south_y [expr {($south_ly + $south_uy) / 2}]
  label_at $west_x [expr {$north_y + 4}] "group 0" 13
  label_at $west_x [expr {$north_y - 4}] "even words"
  label_at $west_x [expr {$south_y + 4}] "group 1" 13
  label_at $west_x [expr {$south_y - 4}] "odd words"

  # Name the index row under its middle
  set index_lx 1e9
  set index_ux -1e9
  set index_ly 1e9
  foreach inst $index_macros {
    lassign [box_of $inst] lx ly ux uy
    set index_lx [expr {min($index_lx, $lx)}]
    set index_ux [expr {max($index_ux, $ux)}]
    set index_ly [expr {min($index_ly, $ly)}]
  }
  label_at [expr {($index_lx + $index_ux) / 2}] [expr {$index_ly - 5}] "index macros" 13

  # Name the standard cells east of the index row
  label_at [expr {($index_ux + [ord::dbu_to_microns [$core xMax]]) / 2}] [expr {$index_ly + 10}] "standard cells"

  # Name the clock entry and the trunk along the band
  set port_box [[$block findBTerm $CLOCK_PORT] getBBox]
  label_at [expr {[ord::dbu_to_microns [$port_box xMax]] + 3}] [expr {[ord::dbu_to_microns [$port_box yMax]] + 3}] \
    $CLOCK_PORT 11 "bottom left"
  set band_y 0
  foreach inst $trunk_buffers {
    lassign [box_of $inst] lx ly ux uy
    set band_y [expr {max($band_y, ($ly + $uy) / 2)}]
  }
  label_at $west_x [expr {$band_y + 4}] "clock trunk"

  # Measure the die along its south and west edges
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  gui::add_ruler 0 -6 $die_width -6
  gui::add_ruler -6 0 -6 $die_height

  save_image -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
}

gui::show draw false
