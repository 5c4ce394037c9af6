# Area, hold buffers and threshold mix

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(DEF)
set report_file $::env(REPORT)

# The hold repair names each buffer it adds hold followed by a number, and no other step of the flow
# uses that name. Instances are matched by that name alone.
set HOLD_PATTERN {^hold[0-9]+$}
set UTILIZATION_TARGET $CORE_UTILIZATION
set HOLD_LIMIT_PCT 10.0
set SLVT_LIMIT_PCT 35.0

# Read views and layout
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "area report: read $def_file, [llength [$block getInsts]] instances"

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sort instances into macros, physical cells and logic cells
set macro_area 0.0
set macro_count 0
set physical_area 0.0
set physical_count 0
set fill_area 0.0
set logic_area 0.0
set logic_count 0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach vt {R L SL} {
  set vt_count($vt) 0
  set vt_area($vt) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} $name] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  incr vt_count($vt)
  set vt_area($vt) [expr {$vt_area($vt) + $area}]
  if {[regexp $HOLD_PATTERN [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  }
}
if {[llength $unknown] > 0} {
  puts "area report: FAIL: [llength $unknown] cells of no known threshold flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$logic_count == 0 || $macro_count == 0} {
  puts "area report: FAIL: $logic_count logic cells and $macro_count macros read"
  exit 1
}

# Work out the figures
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [expr {$logic_area + $physical_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
set slvt_pct [expr {100.0 * $vt_count(SL) / $logic_count}]

# Write the report
set report [open $report_file w]
puts $report "Area report"
puts $report "==========="
puts $report ""
puts $report "This report was made from ``$def_file``. Logic cells are every standard cell but taps,"
puts $report "end caps, fillers and decaps. Hold buffers are the instances that the hold repair named"
puts $report "``hold`` followed by a number."
puts $report ""
set rows [list \
  [list "Core" [format %.1f $core_area] ""] \
  [list "Macros ($macro_count)" [format %.1f $macro_area] [format "%.1f%% of the core" [expr {100.0 * $macro_area / $core_area}]]] \
  [list "Logic cells ($logic_count)" [format %.1f $logic_area] [format "%.1f%% of the core" [expr {100.0 * $logic_area / $core_area}]]] \
  [list "Taps and end caps ($physical_count)" [format %.1f $physical_area] ""] \
  [list "Fillers and decaps" [format %.1f $fill_area] "not counted"] \
  [list "Hold buffers ($hold_count)" [format %.1f $hold_area] [format "%.2f%% of the logic cells" $hold_pct]] \
  [list "Utilization" "" [format "%.1f%%, against %s%% at the start" $utilization $UTILIZATION_TARGET]]]
puts $report "==================================  ==========  ====================================="
puts $report "Item                                Area (um2)  Share"
puts $report "==================================  ==========  ====================================="
foreach row $rows {
  puts $report [format "%-34s  %-10s  %s" {*}$row]
}
puts $report "==================================  ==========  ====================================="
puts $report ""
puts $report "=======  ======  ======  =========="
puts $report "Flavour  Cells   Share   Area share"
puts $report "=======  ======  ======  =========="
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts $report [format "%-7s  %-6d  %-6s  %s" $label $vt_count($vt) \
    [format %.1f%% [expr {100.0 * $vt_count($vt) / $logic_count}]] \
    [format %.1f%% [expr {100.0 * $vt_area($vt) / $logic_area}]]]
}
puts $report "=======  ======  ======  =========="
close $report

# Judge the limits
puts [format "area report: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), %s%% at the start" \
  $utilization $cell_area $macro_area $core_area $UTILIZATION_TARGET]
dict for {master count} $hold_masters {
  puts "area report: hold buffers of $master: $count"
}
set failures 0
set met [expr {$hold_pct < $HOLD_LIMIT_PCT}]
puts [format "area report: %s: hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of logic cells, limit under %.0f%%" \
  [expr {$met ? "pass" : "FAIL"}] $hold_count $hold_area $hold_pct $logic_area $HOLD_LIMIT_PCT]
incr failures [expr {!$met}]
set met [expr {$slvt_pct <= $SLVT_LIMIT_PCT}]
puts [format "area report: %s: SLVT %d of %d logic cells, %.1f%%, limit %.0f%%" \
  [expr {$met ? "pass" : "FAIL"}] $vt_count(SL) $logic_count $slvt_pct $SLVT_LIMIT_PCT]
incr failures [expr {!$met}]
puts "area report: wrote $report_file"
if {$failures > 0} {
  puts "area report: FAIL: $failures limits missed"
  exit 1
}
puts "area report: pass"
