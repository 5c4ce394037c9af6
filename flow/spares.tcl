# Pembina-CSB release 2.2 spare cells on the routed layout of release 2.1

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $::env(SPARE_SETTINGS)

# Open the routed layout of release 2.1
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
report_corner_slack spares_before

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers, zones and fill of release 2.1
set registers {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    lappend fill $inst
  } elseif {[regexp {^(SDF|DFF)} $master] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
puts "spares: [llength $registers] registers and [llength $fill] fill cells in release 2.1"

# Write what the planner reads
set plan_dir $LAYOUT_DIR/spare_plan
file mkdir $plan_dir
set out [open $plan_dir/layout.txt w]
puts $out "site $site_width $row_height [$block getDbUnitsPerMicron]"
foreach inst $registers {
  puts $out "register [$inst getName] [join [inst_center $inst]]"
}
foreach inst $fill {
  set box [$inst getBBox]
  puts $out "free [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]"
}
foreach {zone prefixes} $SPARE_ZONES {
  foreach prefix $prefixes {
    puts $out "zone $zone $prefix"
  }
}
foreach {role master_name} $SPARE_RECIPE {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  puts $out "recipe $role $master_name [$master getWidth]"
}
close $out

# Plan the clusters and their cells' sites
set zone_args {}
foreach {zone count} $SPARE_ZONE_CLUSTERS {
  lappend zone_args --zone-clusters $zone=$count
}
set plan_log [exec python3 scripts/spare_plan.py --layout $plan_dir/layout.txt --out $plan_dir/plan.txt \
  --reach $SPARE_REACH --plan-reach $SPARE_PLAN_REACH --bin $SPARE_GRID --clock-zone $SPARE_CLOCK_ZONE \
  {*}$zone_args 2>@1]
puts $plan_log

# Clock of each register's leaf, traced up to the port or to the gate that makes clk_reg
set clock_port_net [[$block findBTerm $CLOCK_PORT] getNet]
set roots [dict create]
proc clock_root {net} {
  if {[dict exists $::roots [$net getName]]} {
    return [dict get $::roots [$net getName]]
  }
  set start [$net getName]
  set root other
  while {1} {
    if {$net eq $::clock_port_net} {
      set root clk_core
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $::SPARE_REG_CLOCK_GATE} {
      set root clk_reg
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      set root gated
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set ::roots $start $root
  return $root
}

# Leave the memory clock gates' input leaves alone, since the memory pins' lead was set on them
proc memory_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Leaf nets of each clock, with the sinks that place them
# Most registers sit behind the synthesis clock gates, so the inputs of those gates are leaves of
# clk_core too. A leaf drives sinks only, never another clock buffer.
proc leaf_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [memory_gate $inst])} {
        return 0
      }
    }
  }
  return 1
}

set leaf_sinks {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![regexp {^(SDF|DFF|ICG)} $master]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set root [clock_root $net]
  if {$root eq "clk_reg" && ![string match u_regs.* [$inst getName]]} {
    continue
  }
  if {$root in {clk_core clk_reg} && [leaf_net $net]} {
    dict lappend leaf_sinks $root [list [inst_center $inst] $net [string match ICG* $master]]
  }
}
puts "spares: [llength [dict get $leaf_sinks clk_core]] sinks on ungated clk_core leaves,\
  [llength [dict get $leaf_sinks clk_reg]] register slave registers on clk_reg leaves"

# Registers of the zone whose spare flops take clk_reg
set clock_zone_points {}
foreach inst $registers {
  foreach prefix [dict get $SPARE_ZONES $SPARE_CLOCK_ZONE] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend clock_zone_points [inst_center $inst]
    }
  }
}

# Take out the fill under the planned cells, every release 2.1 cell staying in place
set plan {}
set fh [open $plan_dir/plan.txt]
while {[gets $fh line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lappend plan $line
}
close $fh
set wanted [dict create]
foreach line $plan {
  lassign $line cluster zone role master_name x y orient
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  for {set site $x} {$site < $x + $width} {incr site $site_width} {
    dict set wanted "$site,$y" 1
  }
}
set removed 0
foreach inst $fill {
  set box [$inst getBBox]
  for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
    if {[dict exists $wanted "$site,[$box yMin]"]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "spares: $removed fill cells taken out under the spares"
global_route -start_incremental

# Add the clusters, every input tied and every output open
set spare_insts {}
set flops {}
set tie_nets [dict create]
foreach line $plan {
  lassign $line cluster zone role master_name x y orient
  set prefix [format spare_c%02d $cluster]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${prefix}_$role]
  if {$inst eq "NULL"} {
    error "spares: cannot add ${prefix}_$role"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  if {[string match tie* $role]} {
    set net [odb::dbNet_create $block ${prefix}_[string map {tie low} $role]]
    [$inst findITerm L] connect $net
    dict set tie_nets $prefix $role $net
  }
}
foreach inst $spare_insts {
  regexp {^(spare_c\d+)_(\w+)$} [$inst getName] -> prefix role
  if {[string match tie* $role]} {
    continue
  }
  set tie tie1
  if {[dict exists $SPARE_TIE_OF $role]} {
    set tie [dict get $SPARE_TIE_OF $role]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq "CLK"} {
      lappend flops $inst
      continue
    }
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    $iterm connect [dict get $tie_nets $prefix $tie]
  }
}

# Clock each spare flop from a leaf of its nearest registers' clock
# A flop in reach of every register of the register slave takes clk_reg, every other one the nearest
# ungated clk_core leaf with room. Most ungated leaves end a chain of delay buffers ahead of a clock
# gate, where a long wire delays every register behind the gate, so such a leaf takes at most two
# spare flops and their wire up to the budget. A leaf of a clock tree buffer takes the budget too, and
# more only where no leaf is left within it, as for the far clusters and the three clk_reg leaves.
set leaf_wire [dict create]
set leaf_flops [dict create]
set touched_nets [dict create]
foreach inst $flops {
  set point [inst_center $inst]
  set clock clk_reg
  foreach zone_point $clock_zone_points {
    if {[distance $point $zone_point] > [dbu $SPARE_REACH]} {
      set clock clk_core
      break
    }
  }
  set best {}
  for {set scale 1} {![llength $best]} {set scale [expr {$scale * 2}]} {
    foreach item [dict get $leaf_sinks $clock] {
      lassign $item sink net gate_input
      set reach [distance $point $sink]
      set used [expr {[dict exists $leaf_wire [$net getName]] ? [dict get $leaf_wire [$net getName]] : 0}]
      set count [expr {[dict exists $leaf_flops [$net getName]] ? [dict get $leaf_flops [$net getName]] : 0}]
      set strong [expr {[[[[$net getFirstOutput] getInst] getMaster] getName] in $CLOCK_TREE_CELLS}]
      if {!$strong && ($count >= $SPARE_WEAK_LEAF_FLOPS || $used + $reach > [dbu $SPARE_LEAF_WIRE])} {
        continue
      }
      if {$used + $reach > [dbu [expr {$scale * $SPARE_LEAF_WIRE}]]} {
        continue
      }
      if {![llength $best] || $reach < [lindex $best 0]} {
        set best [list $reach $net $gate_input]
      }
    }
  }
  lassign $best reach leaf gate_input
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_wire [$leaf getName] [expr {max($reach, [dbu 1])}]
  dict incr leaf_flops [$leaf getName]
  dict set touched_nets [$leaf getName] 1
  puts [format "spares: %s on %s leaf %s (%s), %.1f um from its nearest %s" [$inst getName] $clock [$leaf getName] \
    [[[[$leaf getFirstOutput] getInst] getMaster] getName] [microns $reach] [expr {$gate_input ? "clock gate" : "register"}]]
}
puts "spares: [llength $spare_insts] cells in [llength [dict keys $tie_nets]] clusters,\
  [llength $flops] flops on [dict size $leaf_wire] leaves"

# Keep every spare from later repair
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
dict for {prefix ties} $tie_nets {
  dict for {role net} $ties {
    $net setDoNotTouch 1
    dict set touched_nets [$net getName] 1
  }
}
global_connect
check_placement -verbose

# Fill the gaps that the spares left
filler_placement $FILL_CELLS
global_connect

# Route the tie nets and the leaves that gained a flop
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $REPORT_DIR/spares_congestion.rpt
detailed_route -output_drc $REPORT_DIR/spares_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
save_stage 1_spares
