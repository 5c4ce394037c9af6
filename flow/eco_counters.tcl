# Pembina-CSB release 1.1 counter ECO on the routed layout of release 1.0

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Open the routed layout of release 1.0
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

# Time on the extraction of the release 1.0 layout
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
report_corner_slack counters_before

# Queries on the frozen netlist
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Escape the brackets of a bus bit, as the database stores them
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a register by its name in the RTL
# Synthesis appends the kind of flip-flop, so the name must match exactly one instance.
proc find_register {name} {
  set name [escaped $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Find the net that an input port's buffer drives
proc input_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: port $port drives [[$buffer getMaster] getName], not a buffer"
  }
  return [pin_net $buffer Y]
}

# Find the copy of a net, through buffers, whose driver lies nearest a point
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e12
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set here [distance [inst_center $inst] $point]
        if {$here < $best_distance} {
          set best $net
          set best_distance $here
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $best
}

# Keep the release 1.0 cells, their places and their nets
set frozen_insts {}
set fill_records {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend frozen_insts $inst
    continue
  }
  lappend fill_records [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set frozen_names [dict create]
foreach inst $frozen_insts {
  dict set frozen_names [$inst getName] 1
}
puts "eco: [llength $frozen_insts] cells and [llength $fill_records] fill cells in release 1.0"

# New cells and nets
set new_insts {}
set anchors [dict create]

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# Add a cell at an anchor point, its pins given as pin and net pairs
proc add_cell {master_name name anchor pins} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  dict set ::anchors [$inst getName] $anchor
  return $inst
}

# Add a gate whose output drives a new net of its own name
proc add_gate {master_name name anchor pins} {
  set output [new_net $name]
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName] $output
    }
  }
  add_cell $master_name eco_$name $anchor $pins
  return $output
}

# Release 1.0 objects that the change joins
set counters {desc_errors ing_errors ing_symbols}
set events {u_gather_seq.ev_desc_error u_ingest.ev_ing_error u_write_stage.ev_ing_symbol}
set counter_regs [dict create]
set sum_x 0
set sum_y 0
foreach counter $counters {
  for {set bit 0} {$bit < 16} {incr bit} {
    set reg [find_register "u_status.$counter\[$bit\]"]
    dict set counter_regs $counter $bit $reg
    lassign [inst_center $reg] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set status_anchor [list [expr {$sum_x / 48}] [expr {$sum_y / 48}]]

# Check that no counter sits behind a clock gate
# Its enable would then have to take the write too.
dict for {counter bits} $counter_regs {
  dict for {bit reg} $bits {
    set net [pin_net $reg CLK]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        error "eco: [$reg getName] is behind the clock gate [[$driver getInst] getName]"
      }
      set net [pin_net [$driver getInst] A]
    }
  }
}
puts "eco: none of the 48 counter registers is behind a clock gate"

set awready [find_register u_regs.axil_awready]
set wready [find_register u_regs.axil_wready]
set slave_anchor [inst_center $awready]
set divider [find_register u_clock_reset.divider]
set reg_edge_seen [find_register u_clock_reset.reg_edge_seen]
set core_reset [find_register u_clock_reset.core_reset]
set core_reset_early [find_register u_clock_reset.core_reset_early]

# Leaf nets of clk_reg that clock the register file
set reg_leaves [dict create]
foreach inst $frozen_insts {
  if {![string match u_regs.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict incr reg_leaves [[pin_net $inst CLK] getName]
}
set reg_leaves [lsort [dict keys $reg_leaves]]
puts "eco: clk_reg leaves of the register file: $reg_leaves"

# Take every fill cell out while the new cells are placed
# Those that no new cell covers are put back in their places before routing.
remove_fillers
global_route -start_incremental

# Input ports that the change reads
# Ports that release 1.0 left unread get an input buffer of their own.
set port_nets [dict create]
set ports {axil_awvalid axil_wvalid axil_wstrb[0] axil_wstrb[1] rst_core_n}
for {set bit 2} {$bit < 8} {incr bit} {
  lappend ports "axil_awaddr\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ports "axil_wdata\[$bit\]"
}
foreach port $ports {
  set net [input_net $port]
  if {$net eq ""} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set anchor [list [$box xMin] [expr {[$box yMin] + [dbu 1.0]}]]
    set name [string map {[ _ ] ""} $port]
    set net [add_gate BUFx2_ASAP7_75t_R ${name}_input $anchor [list A [$bterm getNet]]]
  }
  dict set port_nets $port $net
}

# Write readys fall while the core enters reset
set ready_next [pin_net $awready D]
if {[pin_net $wready D] ne $ready_next} {
  error "eco: the write readys have different next states"
}
set ready_gated [add_gate AND2x2_ASAP7_75t_R ready_next_gated $slave_anchor \
  [list A $ready_next B [dict get $port_nets rst_core_n]]]
foreach reg [list $awready $wready] {
  [$reg findITerm D] disconnect
  [$reg findITerm D] connect $ready_gated
}

# Decode a taken write to a counter
set awready_true [add_gate INVx1_ASAP7_75t_R awready_true $slave_anchor [list A [pin_net $awready QN]]]
set wready_true [add_gate INVx1_ASAP7_75t_R wready_true $slave_anchor [list A [pin_net $wready QN]]]
set write_taken [add_gate AND4x1_ASAP7_75t_R write_taken $slave_anchor [list \
  A $awready_true B [dict get $port_nets axil_awvalid] C $wready_true D [dict get $port_nets axil_wvalid]]]
set upper_zero [add_gate NOR3x1_ASAP7_75t_R counter_word_upper_zero $slave_anchor [list \
  A [dict get $port_nets {axil_awaddr[7]}] B [dict get $port_nets {axil_awaddr[6]}] \
  C [dict get $port_nets {axil_awaddr[5]}]]]
set counter_taken [add_gate AND2x2_ASAP7_75t_R counter_write_taken $slave_anchor \
  [list A $write_taken B $upper_zero]]
set address [dict create]
foreach bit {2 3 4} {
  set true [dict get $port_nets "axil_awaddr\[$bit\]"]
  dict set address $bit 1 $true
  dict set address $bit 0 [add_gate INVx1_ASAP7_75t_R awaddr_${bit}_low $slave_anchor [list A $true]]
}

# Register the counter writes on clk_reg
# Each register takes a leaf of the register file's clock in turn, and its scan enable from the
# nearest register of the chains.
set scan_enables {}
foreach inst $frozen_insts {
  if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lappend scan_enables [list [inst_center $inst] [pin_net $inst SE]]
  }
}

proc nearest_scan_enable {point} {
  set best ""
  set best_distance 1e12
  foreach item $::scan_enables {
    set here [distance [lindex $item 0] $point]
    if {$here < $best_distance} {
      set best [lindex $item 1]
      set best_distance $here
    }
  }
  return $best
}

set new_registers {}
proc add_register {name next leaf_index} {
  set leaf [[ord::get_db_block] findNet [lindex $::reg_leaves [expr {$leaf_index % [llength $::reg_leaves]}]]]
  set anchor [inst_center [[$leaf getFirstOutput] getInst]]
  set output [new_net eco_[string map {u_regs. "" [ _ ] ""} $name]_n]
  set reg [add_cell SDFHx1_ASAP7_75t_R "[escaped $name]\$_DFF_P_" $anchor \
    [list CLK $leaf D $next QN $output SE [nearest_scan_enable $anchor]]]
  lappend ::new_registers $reg
  return $output
}

set word_bits {
  0 {4 0 3 1 2 1}
  1 {4 1 3 0 2 0}
  2 {4 1 3 0 2 1}
}
set request_n [dict create]
set leaf_index 0
dict for {index bits} $word_bits {
  set pins [list A $counter_taken]
  foreach {bit value} $bits pin {B C D} {
    lappend pins $pin [dict get $address $bit $value]
  }
  set next [add_gate AND4x1_ASAP7_75t_R counter_write_request_next_$index $slave_anchor $pins]
  dict set request_n $index [add_register "u_regs.counter_write_request\[$index\]" $next $leaf_index]
  incr leaf_index
}

set value_n [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set strobe [dict get $port_nets "axil_wstrb\[[expr {$bit / 8}]\]"]
  set next [add_gate AND2x2_ASAP7_75t_R counter_write_value_next_$bit $slave_anchor \
    [list A [dict get $port_nets "axil_wdata\[$bit\]"] B $strobe]]
  dict set value_n $bit [add_register "u_regs.counter_write_value\[$bit\]" $next $leaf_index]
  incr leaf_index
}

# Select the counter that the request names
# The slave raises one request at a time. Gates that drive all 16 bits are given a stronger size
# from the start, as are the apply and carry gates below. The select works on the registers' inverted outputs and
# gives the inverted count.
set request_0 [add_gate INVx3_ASAP7_75t_R select_desc_errors $status_anchor [list A [dict get $request_n 0]]]
set select_ing_errors [add_gate NOR2x2_ASAP7_75t_R select_ing_errors $status_anchor \
  [list A $request_0 B [dict get $request_n 1]]]
set select_ing_symbols [add_gate AND2x4_ASAP7_75t_R select_ing_symbols $status_anchor \
  [list A [dict get $request_n 0] B [dict get $request_n 1]]]
set selected_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  set pins [list A1 $request_0 A2 [pin_net [dict get $counter_regs desc_errors $bit] QN] \
    B1 $select_ing_errors B2 [pin_net [dict get $counter_regs ing_errors $bit] QN] \
    C1 $select_ing_symbols C2 [pin_net [dict get $counter_regs ing_symbols $bit] QN]]
  lappend selected_n [add_gate AO222x2_ASAP7_75t_R selected_n_$bit $status_anchor $pins]
}

# Subtract the written value
# A borrow is generated where the count bit is 0 and the value bit 1, and passed on where they are
# equal.
set generate {}
set propagate {}
for {set bit 0} {$bit < 16} {incr bit} {
  set value [add_gate INVx1_ASAP7_75t_R value_$bit $status_anchor [list A [dict get $value_n $bit]]]
  set count_n [lindex $selected_n $bit]
  lappend generate [add_gate AND2x2_ASAP7_75t_R borrow_generate_$bit $status_anchor \
    [list A $count_n B $value]]
  lappend propagate [add_gate XOR2x1_ASAP7_75t_R borrow_propagate_$bit $status_anchor \
    [list A $count_n B $value]]
}

# Build a prefix tree over 16 bits, with generate and propagate or with propagate alone
# Each level joins the upper half of every block to the top of its lower half, as in a Sklansky
# adder. A group that reaches bit 0 needs no propagate term.
proc prefix_tree {name generate propagate anchor} {
  set count [llength $propagate]
  set low {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend low $bit
  }
  for {set span 1} {$span < $count} {set span [expr {$span * 2}]} {
    for {set bit 0} {$bit < $count} {incr bit} {
      if {($bit / $span) % 2 == 0} {
        continue
      }
      set lower [expr {($bit / $span) * $span - 1}]
      set reaches_zero [expr {[lindex $low $lower] == 0}]
      if {[llength $generate]} {
        set joined [add_gate AO21x1_ASAP7_75t_R ${name}_g_${span}_$bit $anchor [list \
          A1 [lindex $propagate $bit] A2 [lindex $generate $lower] B [lindex $generate $bit]]]
        lset generate $bit $joined
      }
      if {![llength $generate] || !$reaches_zero} {
        set joined [add_gate AND2x2_ASAP7_75t_R ${name}_p_${span}_$bit $anchor [list \
          A [lindex $propagate $bit] B [lindex $propagate $lower]]]
        lset propagate $bit $joined
      }
      lset low $bit [lindex $low $lower]
    }
  }
  return [expr {[llength $generate] ? $generate : $propagate}]
}

set borrow [prefix_tree borrow $generate $propagate $status_anchor]
set borrow_out [lindex $borrow 15]

# Floor the difference at zero
set remaining {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit == 0} {
    set difference_n [lindex $propagate 0]
  } else {
    set difference_n [add_gate XOR2x1_ASAP7_75t_R difference_n_$bit $status_anchor \
      [list A [lindex $propagate $bit] B [lindex $borrow [expr {$bit - 1}]]]]
  }
  lappend remaining [add_gate NOR2x1_ASAP7_75t_R remaining_$bit $status_anchor \
    [list A $difference_n B $borrow_out]]
}

# Mark the bits below each bit of the remainder that are all ones
set ones_below [prefix_tree ones {} $remaining $status_anchor]
set all_ones [lindex $ones_below 15]

# Apply a request at the clk_core edge after its clk_reg edge
# That edge has axil_phase low. reg_edge_seen drops a request held while a core reset stopped
# clk_reg, and the core reset itself takes priority. core_reset_early lets a write taken at the edge
# that first samples rst_core_n low apply at the next edge, where reg_edge_seen is already low.
set edge_seen [add_gate NAND2x1_ASAP7_75t_R reg_edge_seen_or_reset_early $status_anchor [list \
  A [pin_net $reg_edge_seen QN] B [pin_net $core_reset_early QN]]]
set apply_blocked [add_gate NAND3x1_ASAP7_75t_R counter_apply_blocked $status_anchor [list \
  A [pin_net $divider QN] B $edge_seen C [pin_net $core_reset QN]]]

# Count an event of the same edge after the subtraction and select the counters' next states
foreach counter $counters event $events index {0 1 2} {
  set reg [dict get $counter_regs $counter 0]
  set event_n [nearest_copy [pin_net [find_register $event] QN] [inst_center $reg]]
  set apply [add_gate NOR2x2_ASAP7_75t_R ${counter}_apply $status_anchor \
    [list A [dict get $request_n $index] B $apply_blocked]]
  set apply_n [add_gate OR2x4_ASAP7_75t_R ${counter}_apply_n $status_anchor \
    [list A [dict get $request_n $index] B $apply_blocked]]
  set carry [add_gate NOR2x2_ASAP7_75t_R ${counter}_written_carry $status_anchor \
    [list A $event_n B $all_ones]]
  for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit == 0} {
      set increment $carry
    } else {
      set increment [add_gate AND2x2_ASAP7_75t_R ${counter}_written_increment_$bit $status_anchor \
        [list A $carry B [lindex $ones_below [expr {$bit - 1}]]]]
    }
    set written [add_gate XOR2x1_ASAP7_75t_R ${counter}_written_$bit $status_anchor \
      [list A [lindex $remaining $bit] B $increment]]
    set reg [dict get $counter_regs $counter $bit]
    set counted [pin_net $reg D]
    set next [add_gate AO22x1_ASAP7_75t_R ${counter}_next_$bit [inst_center $reg] \
      [list A1 $apply A2 $written B1 $apply_n B2 $counted]]
    [$reg findITerm D] disconnect
    [$reg findITerm D] connect $next
  }
}
puts "eco: [llength $new_insts] cells and [llength $new_registers] registers added"

# Insert the new registers into the scan chains
# Trace each chain from its scan input, then put each new register after the nearest register of
# a chain that is short of its length, so that every chain ends with the same count.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set next [chain_next [pin_net $inst Y]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members {}
  set reg [chain_next [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]]
  while {$reg ne ""} {
    lappend members $reg
    set reg [chain_next [pin_net $reg QN]]
  }
  lappend chains $members
}
set total [llength $new_registers]
foreach members $chains {
  incr total [llength $members]
}
set chain_length [expr {$total / $SCAN_CHAINS}]
if {$chain_length * $SCAN_CHAINS != $total} {
  error "eco: $total scan registers do not fill $SCAN_CHAINS chains evenly"
}

set waiting [lsort -command compare_names $new_registers]
set scan_links {}
set chain_file [open $LAYOUT_DIR/scan_chains.txt w]
puts $chain_file "# chain length head tail"
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lindex $chains $chain]
  set taken {}
  while {[llength $members] < $chain_length} {
    set reg [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set point [dict get $anchors [$reg getName]]

    # Stop before the tail, so that scan out keeps its driver
    set best -1
    set best_distance 1e12
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set previous [lindex $members $k]
      if {[lsearch -exact $taken [$previous getName]] >= 0 || [lsearch -exact $new_registers $previous] >= 0} {
        continue
      }
      set here [distance [inst_center $previous] $point]
      if {$here < $best_distance} {
        set best $k
        set best_distance $here
      }
    }
    set previous [lindex $members $best]
    set following [lindex $members [expr {$best + 1}]]
    lappend taken [$previous getName]
    [$following findITerm SI] disconnect
    [$following findITerm SI] connect [pin_net $reg QN]
    [$reg findITerm SI] connect [pin_net $previous QN]
    lappend scan_links [[pin_net $previous QN] getName]
    set members [linsert $members [expr {$best + 1}] $reg]
    puts [format "eco: chain %d takes %s after %s, %.1f um away" $chain [$reg getName] [$previous getName] \
      [microns $best_distance]]
  }
  lset chains $chain $members
  puts $chain_file "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $chain_file
if {[llength $waiting]} {
  error "eco: [llength $waiting] new registers were not put into a chain"
}

# Place the new cells next to the logic that they join, with every release 1.0 cell held
proc hold_frozen {status} {
  foreach inst $::frozen_insts {
    if {$status eq "FIRM"} {
      dict set ::frozen_status [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus FIRM
      }
    } else {
      $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
  }
}

hold_frozen FIRM
detailed_placement -max_displacement {60 20}
hold_frozen RESTORE

# Repair the new and changed nets only
# Every release 1.0 cell and every net that the change does not reach is held, so that repair can
# only size and buffer what is new.
set touched_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name $scan_links {
  dict set touched_nets $name 1
}
foreach inst $frozen_insts {
  $inst setDoNotTouch 1
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: [dict size $touched_nets] nets open to repair, $held_nets held"

# The new nets have no extracted parasitics, so repair works on estimates from placement.
estimate_parasitics -placement
repair_design -slew_margin $ECO_SLEW_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
# Repair hold with a wider margin than the flow's
# With the flow's 5 ps, the new value registers behind axil_wdata came out at 8.1 ps at FF in the
# sign-off's shift mode, the worst hold of the layout, which the functional repair does not see.
set eco_hold_margin 15
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $HOLD_BUFFER_PERCENT

hold_frozen FIRM
detailed_placement -max_displacement {60 20}
hold_frozen RESTORE
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Put back the fill that no new cell covers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen_names [$inst getName]]} {
    continue
  }
  incr added
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set covered "$x,[$box yMin]" 1
  }
}
set restored 0
set removed {}
foreach record $fill_records {
  lassign $record name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set free 1
  for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
    if {[dict exists $covered "$site,$y"]} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $added cells added in all, with the repair's buffers"
puts "eco: $restored fill cells put back, [llength $removed] removed under new cells"
set removed_file [open $LAYOUT_DIR/removed_fill.txt w]
puts $removed_file [join $removed \n]
close $removed_file
global_connect

# Route the new and changed nets
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $REPORT_DIR/counters_congestion.rpt
detailed_route -output_drc $REPORT_DIR/counters_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
save_stage 1_counters
