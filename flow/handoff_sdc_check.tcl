# Pembina-CSB hand-off constraints against the committed ones

source [file join [file dirname [info script]] handoff_timing.tcl]

set def_file $::env(DEF)
set corner $::env(CORNER)
set handoff_sdc $::env(HANDOFF_SDC)
set spef $::env(SPEF)
set tolerance 1.0

# Refuse a copy that still needs an outside file
set file [open $handoff_sdc]
set text [read $file]
close $file
foreach pattern {{(^|\n)\s*source\s} {at_mean_arrival} {mean_clock_arrival} {-reference_pin}} {
  if {[regexp $pattern $text]} {
    puts "handoff sdc check: FAIL: $handoff_sdc still holds '$pattern'"
    exit 1
  }
}

# Time the block with the hand-off copy alone
open_block $def_file $corner
read_sdc $handoff_sdc
time_as_built
read_spef $spef
set count [write_port_slacks $::env(SLACKS)]
puts "handoff sdc check: timed $count ports with $handoff_sdc at [string toupper $corner]"

# Compare each port's slacks with those of the committed constraints
proc read_slacks {file_name} {
  set slacks {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      error "handoff sdc check: unreadable line in $file_name: $line"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  return $slacks
}
set committed [read_slacks $::env(COMMITTED_SLACKS)]
set handoff [read_slacks $::env(SLACKS)]
set faults 0
set worst 0.0
set worst_port ""
set timed 0
dict for {name pair} $committed {
  if {![dict exists $handoff $name]} {
    puts "handoff sdc check: $name is missing from the hand-off timing"
    incr faults
    continue
  }
  foreach side {setup hold} reference $pair found [dict get $handoff $name] {
    set reference_number [expr {[string is double -strict $reference] && abs($reference) < 1e20}]
    set found_number [expr {[string is double -strict $found] && abs($found) < 1e20}]
    if {!$reference_number || !$found_number} {
      if {$reference ne $found} {
        puts "handoff sdc check: $name $side slack $found, committed $reference"
        incr faults
      }
      continue
    }
    incr timed
    set difference [expr {abs($found - $reference)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$name $side"
    }
    if {$difference > $tolerance} {
      puts [format "handoff sdc check: %s %s slack %.3f ps, committed %.3f ps, %.3f ps apart" \
        $name $side $found $reference $difference]
      incr faults
    }
  }
}
foreach name [dict keys $handoff] {
  if {![dict exists $committed $name]} {
    puts "handoff sdc check: $name is timed only with the hand-off copy"
    incr faults
  }
}
if {$timed == 0} {
  puts "handoff sdc check: FAIL: no port slack to compare"
  exit 1
}
puts [format "handoff sdc check: %d port slacks compared, largest difference %.4f ps (%s), %d beyond %.1f ps" \
  $timed $worst $worst_port $faults $tolerance]
if {$faults} {
  puts "handoff sdc check: FAIL"
  exit 1
}
puts "handoff sdc check: PASS"
