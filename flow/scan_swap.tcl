# Pembina-CSB scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage 1_3_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for its scan twin of the same drive and threshold
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    continue
  }
  if {![dict exists $SCAN_FLOP_MAP $base]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $base]} {
      lappend unmapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $base]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  # Record the connections, then rebuild the instance under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: $name has no pin $pin on [$scan_master getName]"
    }
    $iterm connect $net
  }
  incr swapped
}

# Join the new cells' supply pins
global_connect

puts "scan swap: $swapped flops swapped"
if {[llength $unmapped] > 0} {
  puts "scan swap: [llength $unmapped] registers have no scan twin:"
  foreach item [lrange $unmapped 0 19] {
    puts "  $item"
  }
  error "scan swap: every register must be scanned"
}

save_stage 1_floorplan 1
