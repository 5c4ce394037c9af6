# Pembina-CSB global routing

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage 3_cts
set ::clock_tree_built 1
load_timing $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Hold back part of each layer for the detailed router
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}

# Route without overflow, or stop here
global_route -congestion_report_file $REPORT_DIR/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 4_1_groute

# Repair on the routed wires and update the touched routes
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
global_route -end_incremental -congestion_report_file $REPORT_DIR/4_groute_congestion.rpt

estimate_parasitics -global_routing
report_corner_slack 4_groute
report_clock_classes 4_groute
report_design_area
save_stage 4_groute
