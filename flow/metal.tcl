# Pembina-CSB release 2.3 metal-only change on the routed layout of release 2.2

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Open the routed layout of release 2.2
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_corner_slack metal_before

# Every cell and its place, to show that none is added, moved, resized or removed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]
puts "metal: [dict size $places_before] cells in release 2.2"

# Find an instance by its netlist name, whose brackets the database may hold escaped
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

# Move a pin onto a net, remembering both nets as touched
set touched [dict create]
proc move_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin on [$inst getName]"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco23_* $net_name]} {
      error "metal: no net $net_name in release 2.2"
    }
    set net [odb::dbNet_create $::block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched $net_name 1
}

# Connect each bound spare as the binding table gives it; its unused inputs stay tied
set used {}
set fh [open $::env(METAL_BINDING)]
while {[gets $fh line] >= 0} {
  if {[string match #* $line] || [string match patch_cell* $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] patch_cell kind spare x y register clock pins
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  foreach pair [split $pins ,] {
    lassign [split $pair =] pin net_name
    move_pin $inst $pin $net_name
  }
  lappend used $inst
  puts "metal: $patch_cell on $spare ($kind)"
}
close $fh

# Move the release 2.2 pins that the patch drives
set fh [open $::env(METAL_PATCH)]
while {[gets $fh line] >= 0} {
  if {[lindex $line 0] ne "rewire"} {
    continue
  }
  lassign $line - inst_name pin net_name
  set inst [find_inst $inst_name]
  move_pin $inst $pin $net_name
  puts "metal: $inst_name $pin moved onto $net_name"
}
close $fh

# Stitch each used spare flop into its chain link, with scan enable from that link
set fh [open $::env(METAL_STITCH)]
while {[gets $fh line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign $line spare chain from to link_net enable_net
  set flop [find_inst $spare]
  set next [find_inst $to]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "metal: $spare has no output net to stitch"
  }
  if {[[[$next findITerm SI] getNet] getName] ne $link_net} {
    error "metal: $to SI is not on $link_net"
  }
  move_pin $flop SI $link_net
  move_pin $flop SE $enable_net
  move_pin $next SI [$output getName]
  puts "metal: $spare stitched into chain $chain between $from and $to"
}
close $fh

# Keep the used spares and the tie nets from repair
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_c*_low* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Take the wires off the nets that gained or lost a pin, and write the edited layout for routing
# The router reroutes any wire that blocks a new one, so the routing stage holds every other wire
# fixed (flow/metal_route.tcl).
set fh [open $LAYOUT_DIR/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $fh $name
}
close $fh
puts "metal: [dict size $touched] nets gained or lost a pin"
write_def $LAYOUT_DIR/1_metal_edit.def
puts "metal: wrote $LAYOUT_DIR/1_metal_edit.def"
