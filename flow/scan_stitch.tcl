# Pembina-CSB scan chain stitching

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_global_place
set block [ord::get_db_block]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $SCAN_CHAINS} {
  error "scan stitch: only $count scan flops"
}
puts "scan stitch: $count flops into $SCAN_CHAINS chains"

# Cut the die into one slab of flops per chain, west to east, with lengths within one register
set flops [lsort -integer -index 1 $flops]
set slabs {}
set start 0
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set length [expr {$count / $SCAN_CHAINS + ($c < $count % $SCAN_CHAINS ? 1 : 0)}]
  lappend slabs [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Order each slab north along its west half and back south along its east half
proc order_slab {slab} {
  set half [expr {[llength $slab] / 2}]
  set west [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Tell a register that must not end a chain
proc excluded_tail {inst} {
  foreach pattern $::SCAN_TAIL_EXCLUDE {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Find or make the net on a pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set enable_net [port_net $SCAN_ENABLE_PORT]
set chain_file [open $LAYOUT_DIR/scan_chains.txt w]
puts $chain_file "# chain length head tail"
set tie_nets {}

for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain [order_slab [lindex $slabs $c]]

  # Move a synchroniser off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0 && [excluded_tail [lindex $chain $k]]} {incr k -1} {}
  if {$k < 0} {
    error "scan stitch: chain $c has only excluded registers"
  }
  if {$k != $last} {
    set tail [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $tail
  }

  # Wire scan in, the flops in order, and scan out
  set previous [port_net $SCAN_IN_PORT\[$c\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [pin_net $inst QN]
  }
  set out [$block findBTerm $SCAN_OUT_PORT\[$c\]]
  set old_net [$out getNet]
  if {$old_net ne "NULL"} {
    $out disconnect
    lappend tie_nets $old_net
  }
  $out connect $previous

  puts $chain_file "$c [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "scan stitch: chain $c, [llength $chain] flops"
}
close $chain_file

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low, so the registers behind them would
# not shift. Only the gates already on the port keep their net.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
    continue
  }
  set old_net [$test_enable getNet]
  if {$old_net eq $enable_net} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  if {$old_net ne "NULL"} {
    lappend tie_nets $old_net
  }
  incr gates
}
puts "scan stitch: $gates clock gates moved to $SCAN_ENABLE_PORT"

# Remove the tie cells that held scan out or a test enable low, once nothing else reads them
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      puts "scan stitch: removing [$inst getName]"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

save_stage 2_2_scan_stitch
