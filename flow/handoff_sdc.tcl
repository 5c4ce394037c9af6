# Pembina-CSB hand-off constraints of one mode and corner

source [file join [file dirname [info script]] handoff_timing.tcl]

set def_file $::env(DEF)
set corner $::env(CORNER)
# The functional mode is a list of files: the speed grade's period, then the constraints
set sdc_files $::env(SDC)
set spef $::env(SPEF)
set out_sdc $::env(OUT_SDC)
set corner_label [string toupper $corner]

# Time the block with the committed constraints
# The port delays are resolved against the built tree while the SDC is read, so the parasitics come
# first, and are read again after the SDC's loads.
open_block $def_file $corner
read_spef $spef
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  source $sdc_file
}
time_as_built
read_spef $spef
puts "handoff sdc: read [join $sdc_files {, }] on $def_file at $corner_label"

# Read the committed SDC files, in order, into whole commands
set commands {}
foreach sdc_file $sdc_files {
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set pending ""
  foreach line $lines {
    set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
    if {[info complete "$pending\n"]} {
      lappend commands $pending
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "handoff sdc: $sdc_file ends inside a command"
  }
}

# Split a command's argument text into its Tcl words, keeping each word's text
proc words {text} {
  set found {}
  set text [string trim $text]
  while {$text ne ""} {
    set end 0
    while 1 {
      set next [string first " " $text [expr {$end + 1}]]
      set end [expr {$next < 0 ? [string length $text] : $next}]
      set word [string range $text 0 [expr {$end - 1}]]
      if {[info complete $word] || $next < 0} {
        break
      }
    }
    lappend found $word
    set text [string trim [string range $text $end end]]
  }
  return $found
}

# Find the latency that each clock's reference register adds to a port delay
# Each value is the early or late clock arrival at the register that the helper chose. For a generated
# clock the timer adds the clock's own source insertion to every port delay, so that is taken off.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "handoff sdc: no $side arrival at [get_full_name $pin]"
  }
  return $value
}

set latencies {}
set delay_lines 0
set output {}
lappend output "[string trim [lindex $commands 0]] at $corner_label, for hand-off"
lappend output "# Written by flow/handoff_sdc.tcl from [join $sdc_files {, }] on $def_file."
lappend output "# Time the clocks propagated: every port delay below holds the latency of the block's own tree."
foreach command [lrange $commands 1 end] {
  set text [string trim $command]
  if {[regexp {^source\s} $text]} {
    continue
  }

  # Replace the helper's reference by the latency it resolved
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock_name]} {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff sdc: $clock_name has no reference register on $def_file; is the tree built?"
    }
    set pin [lindex $words $at+1]
    set clock [get_clocks $clock_name]
    set insertion {early 0.0 late 0.0}
    if {[get_property $clock is_generated]} {
      set source [lindex [get_property $clock sources] 0]
      set insertion [dict create early [arrival $source min] late [arrival $source max]]
    }
    set early [expr {[arrival $pin min] - [dict get $insertion early]}]
    set late [expr {[arrival $pin max] - [dict get $insertion late]}]
    dict set latencies $name [list $clock_name $early $late]
    set mean [mean_clock_arrival $clock_name]
    set pin_name [get_full_name $pin]
    puts [format "handoff sdc: %s at %s, register mean %.3f ps, reference %s, early %.3f ps, late %.3f ps" \
      $clock_name $corner_label $mean $pin_name $early $late]
    if {[get_property $clock is_generated]} {
      lappend output "# $clock_name at $corner_label: register mean [format %.3f $mean] ps, reference register $pin_name."
      lappend output "# The latency is counted from the clock's gate, because the timer adds the gate's own insertion"
      lappend output "# to $clock_name port delays as the clock's source latency."
    } else {
      lappend output "# $clock_name at $corner_label: register mean [format %.3f $mean] ps, reference register $pin_name."
    }
    lappend output [format "set %s_early %.3f" $name $early]
    lappend output [format "set %s_late %.3f" $name $late]
    continue
  }

  # Give each port delay its clock and the resolved latency
  # The timer takes the reference register's arrival on the side of the path, late for setup and early
  # for hold, for outputs as well as inputs. An output is therefore held to the late latency for setup,
  # although a capturing register would see the early one, and the copy keeps that.
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> delay_command name rest]} {
    if {![dict exists $latencies $name]} {
      error "handoff sdc: \$$name is no resolved clock reference: $text"
    }
    set clock_name [lindex [dict get $latencies $name] 0]
    set flags {}
    set sides {}
    set positional {}
    foreach word [words $rest] {
      if {$word in {-min -max}} {
        lappend sides [string range $word 1 end]
      } elseif {$word in {-rise -fall -add_delay}} {
        lappend flags $word
      } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
        error "handoff sdc: option $word can't be rewritten: $text"
      } else {
        lappend positional $word
      }
    }
    if {[llength $positional] != 2} {
      error "handoff sdc: expected a delay and ports: $text"
    }
    lassign $positional value ports
    if {![regexp {^\[expr \{(.*)\}\]$} $value -> value]} {
      set value [string trim $value]
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach side $sides {
      set edge [expr {$side eq "min" ? "early" : "late"}]
      set sign [expr {$delay_command eq "set_input_delay" ? "+" : "-"}]
      lappend output [string trim [join [list $delay_command -clock $clock_name {*}$flags -$side \
        "\[expr {$value $sign \$${name}_$edge}\]" $ports]]]
      incr delay_lines
    }
    continue
  }
  if {[string first at_mean_arrival $text] >= 0 || [string first "\{*\}\$" $text] >= 0} {
    error "handoff sdc: can't rewrite: $text"
  }
  lappend output $command
}

lappend output "" "# Clocks as built" "set_propagated_clock \[all_clocks\]"

# Write the hand-off copy and the committed constraints' port slacks
set out [open $out_sdc w]
puts $out [join $output \n]
close $out
puts "handoff sdc: wrote $out_sdc, $delay_lines port delays"
set count [write_port_slacks $::env(SLACKS)]
puts "handoff sdc: wrote $::env(SLACKS), $count ports"
