# Pembina-CSB clock report by sink class

# Read the late arrival of a clock's rising edge at a pin in one corner
proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Name the class of a clock pin
proc sink_class {pin} {
  set master [get_property [$pin instance] ref_name]
  if {$master eq $::DATA_BANK_MASTER} {
    return data_banks
  }
  if {$master eq $::INDEX_MASTER} {
    return index_macros
  }
  return flops
}

# Print insertion delay and skew by class at each corner, and write them to a file
proc report_clock_classes {stage} {
  # Take both clock pins of the index macros, since only the read clock counts as a register clock
  set pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach master [list $::DATA_BANK_MASTER $::INDEX_MASTER] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "is_clock==1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  set pins [dict values $pins]
  set file [open $::REPORT_DIR/${stage}_clock.rpt w]
  puts $file "corner class sinks min_ps mean_ps max_ps"
  foreach corner {ss ff} {
    set classes [dict create]
    foreach pin $pins {
      set arrival [late_arrival $pin clk_core $corner]
      if {$arrival ne ""} {
        dict lappend classes [sink_class $pin] $arrival
        dict lappend classes all_clk_core $arrival
        continue
      }
      set arrival [late_arrival $pin clk_reg $corner]
      if {$arrival ne ""} {
        dict lappend classes clk_reg $arrival
      }
    }
    dict for {class arrivals} $classes {
      set line [format "%s %s %d %.1f %.1f %.1f" $corner $class [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
      puts $file $line
      puts "clock $stage: $line"
    }
    set all [dict get $classes all_clk_core]
    set flops [dict get $classes flops]
    set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set line [format "%s skew_clk_core_ps %.1f flop_spread_ps %.1f %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {[tcl::mathfunc::min {*}$flops] - $flop_mean}] [expr {[tcl::mathfunc::max {*}$flops] - $flop_mean}]]
    puts $file $line
    puts "clock $stage: $line"
    foreach class {data_banks index_macros} {
      if {[dict exists $classes $class]} {
        set arrivals [dict get $classes $class]
        set line [format "%s %s_ahead_of_flop_mean_ps %.1f to %.1f" $corner $class \
          [expr {$flop_mean - [tcl::mathfunc::max {*}$arrivals]}] [expr {$flop_mean - [tcl::mathfunc::min {*}$arrivals]}]]
        puts $file $line
        puts "clock $stage: $line"
      }
    }
  }
  close $file
}

# Print setup and hold slack at each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] min]}]
    puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
  }
  puts [format "slack %s: setup tns %.1f ps, hold tns %.1f ps" $stage \
    [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
}
