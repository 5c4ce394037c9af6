# Worst setup path of each path class

# The five classes that limit the 833 ps grade, and the enables of release 2.1's memory clock gates,
# as startpoint and endpoint patterns
set path_classes {
  descriptor_input    {ports desc_*}                  {pins u_gather_seq.queue_*/D}
  funnel_shift        {}                              {pins u_align.aligned_record*/D}
  index_to_address    {pins u_index.g_macro*/rclk}    {pins {u_even_group.bank_address*/D u_odd_group.bank_address*/D}}
  index_to_guard      {pins u_index.g_macro*/rclk}    {pins u_write_stage.used*/D}
  counter_write       {pins u_regs.counter_write_*/CLK} {pins {u_status.desc_errors*/D u_status.ing_errors*/D u_status.ing_symbols*/D}}
  bank_gate_enable    {}                              {pins {u_even_group.g_bank*.u_sram.u_clock_gate.u_icg/ENA u_odd_group.g_bank*.u_sram.u_clock_gate.u_icg/ENA}}
  index_read_enable   {}                              {pins u_index.g_macro*.u_sram.u_read_gate.u_icg/ENA}
  index_write_enable  {}                              {pins u_index.g_macro*.u_sram.u_write_gate.u_icg/ENA}
}

proc class_objects {spec} {
  if {![llength $spec]} {
    return {}
  }
  lassign $spec kind patterns
  if {$kind eq "ports"} {
    return [get_ports $patterns]
  }
  return [get_pins -hierarchical $patterns]
}

# Report each class's worst path, and fail on a class that matches no path
# The gate enable classes are reported only where PATH_CLASSES names them.
proc report_path_classes {label} {
  set missing {}
  set wanted {}
  foreach {name from_spec to_spec} $::path_classes {
    if {![string match *_enable $name]} {
      lappend wanted $name
    }
  }
  if {[info exists ::env(PATH_CLASSES)]} {
    set wanted $::env(PATH_CLASSES)
  }
  foreach {name from_spec to_spec} $::path_classes {
    if {$name ni $wanted} {
      continue
    }
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set from [class_objects $from_spec]
    set to [class_objects $to_spec]
    if {[llength $from_spec] && ![llength $from] || ![llength $to]} {
      lappend missing $name
      continue
    }
    if {[llength $from]} {
      lappend options -from $from
    }
    lappend options -to $to
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      lappend missing $name
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {1e12 * [$path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path classes %s: %-17s %7.1f ps  %s to %s" $label $name $slack $start $end]
  }
  if {[llength $missing]} {
    error "path classes $label: no path in class [join $missing {, }]"
  }
}

# Time a sign-off run's layout at SS, when called on its own
if {[info exists ::env(SIGNOFF_RUN)]} {
  source [file join [file dirname [info script]] signoff_timing.tcl]
  read_signoff_timing $::env(SIGNOFF_RUN) SS
  report_path_classes signoff
}
