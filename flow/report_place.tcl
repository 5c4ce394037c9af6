# Pembina-CSB placement reports

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage 2_place
load_timing $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
set report $REPORT_DIR/2_place_$mode.rpt

# Slack at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $report w]
puts $summary [format "mode %s worst_slack_ps %.1f total_negative_slack_ps %.1f" $mode $wns $tns]
puts [format "place %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $wns $tns]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report

# Worst path of each class that limits the clock
if {$mode eq "func"} {
  source [file join [file dirname [info script]] .. scripts path_classes.tcl]
  report_path_classes place
}

if {$mode eq "func"} {
  # Utilization and the test enable's tree
  report_design_area
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "place: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_ports $SCAN_ENABLE_PORT]] -filter "direction==input"]]
  puts "place: scan enable port drives $fanout pins"

  # Route globally to measure congestion, and keep nothing of it
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
  global_route -allow_congestion -congestion_report_file $REPORT_DIR/2_place_congestion.rpt -verbose
}
