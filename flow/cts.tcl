# Pembina-CSB clock tree

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]

load_stage 2_place
load_timing $::env(SDC_FUNC)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set db [ord::get_db]

# Locate the core, the band and the west channel from the macros
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set band_ly $core_ly
foreach inst [find_instances $DATA_BANK_MASTER $SOUTH_GROUP.*] {
  set band_ly [expr {max($band_ly, [microns [[$inst getBBox] yMax]])}]
}
set band_uy [microns [$core yMax]]
set bank_lx $core_ux
foreach inst [find_instances $DATA_BANK_MASTER $NORTH_GROUP.*] {
  set band_uy [expr {min($band_uy, [microns [[$inst getBBox] yMin]])}]
  set bank_lx [expr {min($bank_lx, [microns [[$inst getBBox] xMin]])}]
}

# Lay the trunk's buffers in the rows just north of the index row, which fills the middle of the band,
# so that they stay out of the narrow channels between the index macros.
set index_uy $band_ly
foreach inst [find_instances $INDEX_MASTER] {
  set index_uy [expr {max($index_uy, [microns [[$inst getBBox] yMax]])}]
}
set trunk_y [expr {($index_uy + $band_uy) / 2.0}]
set west_x [expr {($core_lx + $bank_lx) / 2.0}]
puts [format "clock: trunk at y %.2f um, west channel at x %.2f um" $trunk_y $west_x]

# Take the memories' clock pins off the port's net
# The tree builder would put them on a macro tree of their own. They are hung on the register tree
# once it stands, each at its own delay.
set clock_net [[$block findBTerm $CLOCK_PORT] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $sram_pins] memory clock pins set aside"

# Take the memory clock gates off the port's net as well
# A gate whose output clocks one memory pin alone stands in for that pin's buffer. It is hung on its
# tap beside the pin together with the buffered pins, and is left out of the sizing by load count.
set memory_gates [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set loads {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set load [lindex $loads 0]
    lappend sram_pins [list [$load getInst] [[$load getMTerm] getName] $inst]
    dict set memory_gates [$inst getName] 1
    $iterm disconnect
  }
}
if {[dict size $memory_gates] > 0} {
  puts "clock: [dict size $memory_gates] memory clock gates set aside"
}

# Make a trunk buffer at a place, driven by a net, and return its output net
set trunk_master [$db findMaster $CLOCK_TRUNK_CELL]
set trunk_nets {}
proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [dbu $x] [dbu [expr {$y - 0.135}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_nets $output_net
  return $output_net
}

# Collect the sinks before the trunk takes the port's net
set sinks [$clock_net getITerms]

# Run the trunk north in the west channel, then east along the band to its middle
set root_net [trunk_buffer clock_root [expr {$core_lx + 1.0}] [expr {$core_ly + 1.0}] $clock_net]
set corner_net [trunk_buffer clock_band_west $west_x $trunk_y $root_net]
set band_width [expr {$core_ux - $core_lx}]
set level_nets [list [trunk_buffer clock_band_middle [expr {$core_lx + $band_width / 2.0}] $trunk_y $corner_net]]

# Split the band into equal halves level by level, so that every tap is reached through the same wire
for {set level 1} {$level <= $CLOCK_TAP_LEVELS} {incr level} {
  set count [expr {1 << $level}]
  set next_nets {}
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$core_lx + (2 * $k + 1) * $band_width / (2.0 * $count)}]
    set name [expr {$level == $CLOCK_TAP_LEVELS ? "clock_tap_$k" : "clock_split_${level}_$k"}]
    lappend next_nets [trunk_buffer $name $x $trunk_y [lindex $level_nets [expr {$k / 2}]]]
  }
  set level_nets $next_nets
}
set tap_nets $level_nets
set tap_count [llength $tap_nets]
set tap_pitch [expr {$band_width / $tap_count}]

# Find the tap of each sink's stretch of the band
set sink_taps {}
set tap_loads [lrepeat $tap_count 0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set k [expr {min($tap_count - 1, max(0, int(($x - $core_lx) / $tap_pitch)))}]
  lappend sink_taps $k
  lset tap_loads $k [expr {[lindex $tap_loads $k] + 1}]
}

# Give the sinks of a sparse stretch to the nearest tap with enough of its own, where a least count is
# set. The tree builder can leave a net of a few sinks unbuffered, so that they hang on the trunk itself
# and come far ahead of every other register.
set tap_of [list]
for {set k 0} {$k < $tap_count} {incr k} {
  set best $k
  if {[info exists CLOCK_TAP_MIN_SINKS] && [lindex $tap_loads $k] < $CLOCK_TAP_MIN_SINKS} {
    for {set step 1} {$step < $tap_count} {incr step} {
      if {$k - $step >= 0 && [lindex $tap_loads [expr {$k - $step}]] >= $CLOCK_TAP_MIN_SINKS} {
        set best [expr {$k - $step}]
        break
      }
      if {$k + $step < $tap_count && [lindex $tap_loads [expr {$k + $step}]] >= $CLOCK_TAP_MIN_SINKS} {
        set best [expr {$k + $step}]
        break
      }
    }
    if {[lindex $tap_loads $k] > 0} {
      puts "clock: [lindex $tap_loads $k] sinks of tap $k moved to tap $best"
    }
  }
  lappend tap_of $best
}

# Move each sink to its tap
set moved 0
foreach iterm $sinks k $sink_taps {
  $iterm disconnect
  $iterm connect [lindex $tap_nets [lindex $tap_of $k]]
  incr moved
}
puts "clock: $moved sinks on $tap_count taps, [llength $trunk_nets] trunk buffers"

# Give the trunk double spacing on the upper layers
# ASAP7's M6 and M7 have no via or width entry for a doubled width, so a wider rule was written as
# taper at the default rule. Double spacing at the default width keeps a free track on each side.
create_ndr -name $CLOCK_TRUNK_NDR -spacing {M6:M7 *2}
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    assign_ndr -ndr $CLOCK_TRUNK_NDR -net [$net getName]
  }
}
assign_ndr -ndr $CLOCK_TRUNK_NDR -net [$clock_net getName]

# Hold the trunk to the upper layers where the router can be told so
set trunk_net_names [lmap net $trunk_nets {$net getName}]
if {[info exists ::env(CLOCK_TRUNK_HOOK)]} {
  source $::env(CLOCK_TRUNK_HOOK)
} else {
  puts "clock: no trunk layer hook, the router picks the trunk's layers"
}

# Size each clock gate by its load, so that the branch behind it needs fewer levels
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]] || [dict exists $memory_gates [$inst getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {limit master} $CLOCK_GATE_SIZES {
    if {$loads <= $limit} {
      break
    }
  }
  $inst swapMaster [$db findMaster $master]
  incr sized
}
puts "clock: $sized clock gates sized by load"

# Keep the tree builder off the trunk
# Without this it buffers the port's net and every trunk net again, which adds about 100 ps.
set held_nets [list [$clock_net getName]]
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] < 0} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells clock_*]

# Legalize the trunk, then build the branches below the taps
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CLOCK_TREE_CELLS -root_buf $CLOCK_TRUNK_CELL \
  -max_skew $CLOCK_MAX_SKEW -max_slew $CLOCK_MAX_SLEW -apply_ndr none \
  -sink_clustering_size $CLOCK_LEAF_SINKS -sink_clustering_max_diameter $CLOCK_LEAF_DIAMETER
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Read each register's clock arrival at SS
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  return $arrivals
}

proc mean_arrival {arrivals} {
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Delay the leaf drivers whose registers come early, one buffer a round
# The tree builder leaves the shallow branches up to 55 ps ahead of the mean, which the window of the
# registers does not allow. The window stays on the first mean, because each round moves the mean.
set window_start [expr {[mean_arrival [register_arrivals]] - $CLOCK_FLOP_WINDOW}]

# Close the window up to the latest registers where a spread is set
# The tree builder balances a gated branch against the free ones only coarsely, so the registers
# behind a gate can come well after the mean. The early registers are then brought towards them.
if {[info exists CLOCK_FLOP_SPREAD]} {
  set latest [tcl::mathfunc::max {*}[lmap item [register_arrivals] {lindex $item 1}]]
  set window_start [expr {max($window_start, $latest - $CLOCK_FLOP_SPREAD)}]
  puts [format "clock: latest register at %.1f ps, window from %.1f ps" $latest $window_start]
}
for {set round 0} {$round < 6} {incr round} {
  set arrivals [register_arrivals]
  set mean [mean_arrival $arrivals]
  set early_drivers [dict create]
  foreach item $arrivals {
    lassign $item pin_name arrival
    if {$arrival >= $window_start} {
      continue
    }
    set net [[$block findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![string match clock_* [$driver getName]]} {
          dict set early_drivers [$driver getName] 1
        }
      }
    }
  }
  puts [format "clock: round %d, register mean %.1f ps, %d early leaf drivers" $round $mean [dict size $early_drivers]]
  if {[dict size $early_drivers] == 0} {
    break
  }
  set index 0
  foreach name [dict keys $early_drivers] {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $name/[[$input getMTerm] getName]] \
      -buffer_name clock_leaf_${round}_$index -net_name clock_leaf_${round}_$index
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

# Aim the memory pins ahead of the register mean
set arrivals [register_arrivals]
set mean [mean_arrival $arrivals]
set target [expr {$mean - $SRAM_CLOCK_LEAD}]
puts [format "clock: mean register arrival %.1f ps at SS over %d pins, memory target %.1f ps" \
  $mean [llength $arrivals] $target]

# Hang each memory clock pin on the tap of its stretch through its own buffer
set sram_master [$db findMaster $CLOCK_SRAM_CELL]
set sram_index 0
set hung {}
foreach item $sram_pins {
  lassign $item inst pin_name gate
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set k [expr {min($tap_count - 1, max(0, int(($x - $core_lx) / $tap_pitch)))}]
  if {$gate ne ""} {
    $gate swapMaster [$db findMaster $CLOCK_SRAM_GATE_CELL]
    $gate setLocation [dbu [expr {$x - 2.0}]] [dbu $y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [lindex $tap_nets $k]
    lappend hung [list [$inst getName]/$pin_name $sram_index [$gate getName]]
    incr sram_index
    continue
  }
  set buffer [odb::dbInst_create $block $sram_master clock_sram_$sram_index]
  $buffer setLocation [dbu [expr {$x - 2.0}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $tap_nets $k]
  set net [odb::dbNet_create $block clock_sram_${sram_index}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend hung [list [$inst getName]/$pin_name $sram_index]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement

# Give a stronger gate to the gated memory pins that are behind their window
# A gate is sized before any pin is delayed, so that a delayed pin keeps its gate.
set late 0
foreach item $hung {
  lassign $item pin_name index gate_name
  if {$gate_name ne "" && [get_property [get_pins $pin_name] arrival_max_rise] > $target + $SRAM_CLOCK_TOLERANCE} {
    [$block findInst $gate_name] swapMaster [$db findMaster $CLOCK_SRAM_GATE_FAST_CELL]
    incr late
  }
}
if {$late > 0} {
  puts "clock: $late memory pins given a stronger gate"
  detailed_placement
  estimate_parasitics -placement
}

# Delay the memory pins that are ahead of their window, one buffer a round
for {set round 0} {$round < 8} {incr round} {
  set early 0
  foreach item $hung {
    lassign $item pin_name index gate_name
    set pin [get_pins $pin_name]
    if {[get_property $pin arrival_max_rise] < $target - $SRAM_CLOCK_TOLERANCE} {
      # Delay a gated pin ahead of its gate, which keeps driving the pin alone
      set load_pin [expr {$gate_name eq "" ? $pin : [get_pins $gate_name/CLK]}]
      insert_buffer -buffer_cell $CLOCK_SRAM_CELL -load_pins $load_pin \
        -buffer_name clock_sram_${index}_delay_$round -net_name clock_sram_${index}_delay_$round
      incr early
    }
  }
  puts "clock: round $round, $early memory pins delayed"
  if {$early == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# Give a stronger buffer to the memory pins that are behind their window
set late 0
foreach item $hung {
  lassign $item pin_name index gate_name
  if {[get_property [get_pins $pin_name] arrival_max_rise] > $target + $SRAM_CLOCK_TOLERANCE} {
    if {$gate_name eq ""} {
      [$block findInst clock_sram_$index] swapMaster [$db findMaster $CLOCK_SRAM_FAST_CELL]
    } else {
      [$block findInst $gate_name] swapMaster [$db findMaster $CLOCK_SRAM_GATE_FAST_CELL]
    }
    incr late
  }
}
puts "clock: $late memory pins given a stronger buffer"
detailed_placement
estimate_parasitics -placement

foreach item $hung {
  lassign $item pin_name index gate_name
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  puts [format "clock: %s at %.1f ps, %.1f ps ahead of the mean" $pin_name $arrival [expr {$mean - $arrival}]]
  if {$gate_name ne ""} {
    puts [format "clock:   gate %s (%s), input at %.1f ps" $gate_name \
      [[[$block findInst $gate_name] getMaster] getName] [get_property [get_pins $gate_name/CLK] arrival_max_rise]]
  }
}

# Follow a net through repair buffers and inverter pairs to the scan inputs that it reaches
proc scan_inputs_reached {net} {
  set found {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Order each chain again by clock leaf, so that neighbours on a chain share a leaf
# A chain keeps its flops, its head and its tail, so scan_chains.txt stays true. The leaves are taken
# in order of their arrival in bins of CLOCK_CHAIN_BIN, so that a hop between leaves runs from an
# earlier to a later clock and needs no hold buffer. Within a bin the leaves are swept along y.
set relinked 0
set leaf_groups 0
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain {}
  set net [[$block findBTerm $SCAN_IN_PORT\[$c\]] getNet]
  while {1} {
    set next [scan_inputs_reached $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  set head [lindex $chain 0]
  set tail [lindex $chain end]

  # Group the inner flops by the net on their clock pin
  set leaves [dict create]
  foreach inst [lrange $chain 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set box [$inst getBBox]
    dict lappend leaves $leaf [list $inst [$box xMin] [$box yMin]]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set first [lindex $members 0 0]
    set arrival [get_property [get_pins [$first getName]/CLK] arrival_max_rise]
    set y_sum 0
    foreach member $members {
      incr y_sum [lindex $member 2]
    }
    lappend groups [list [expr {int($arrival / $CLOCK_CHAIN_BIN)}] [expr {$y_sum / [llength $members]}] $members]
  }

  # Sweep each bin north and south in turn
  set order [list $head]
  set north 1
  foreach bin [lsort -integer -unique [lmap group $groups {lindex $group 0}]] {
    set in_bin [lsearch -all -inline -index 0 $groups $bin]
    set in_bin [lsort -integer -index 1 {*}[expr {$north ? {} : {-decreasing}}] $in_bin]
    foreach group $in_bin {
      foreach member [lsort -integer -index 2 {*}[expr {$north ? {} : {-decreasing}}] [lindex $group 2]] {
        lappend order [lindex $member 0]
      }
      incr leaf_groups
    }
    set north [expr {!$north}]
  }
  lappend order $tail
  if {[llength $order] != [llength $chain]} {
    error "scan order: chain $c has [llength $chain] flops but [llength $order] in the new order"
  }

  # Relink the scan inputs behind the head
  for {set k 1} {$k < [llength $order]} {incr k} {
    set inst [lindex $order $k]
    set previous_net [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous_net} {
      $si disconnect
      $si connect $previous_net
      incr relinked
    }
  }
  puts "scan order: chain $c, [llength $order] flops on [dict size $leaves] leaves"
}

# Remove the repair buffers that fed only scan inputs
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match clock* [$inst getName]]
        || [string match clkbuf* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
  incr removed_total $removed
}
puts "scan order: $relinked scan inputs relinked, $leaf_groups leaf groups, $removed_total idle buffers removed"
detailed_placement
estimate_parasitics -placement

# Report the tree before timing repair
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_classes 3_1_clock_tree
save_stage 3_1_clock_tree
