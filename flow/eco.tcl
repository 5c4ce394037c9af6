# Pembina-CSB timing ECO on the routed design

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage 6_final
set ::clock_tree_built 1
load_timing $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}

# Time on our own extraction of this layout
# The stage always extracts, so that a rebuild gives the same database whatever else is in the build
# folder. Both corners read the same file, because the platform has one set of extraction rules.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/7_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $LAYOUT_DIR/7_eco_before.spef
}
report_corner_slack 7_eco_before

# Take the fill out and repair inside an incremental route
remove_fillers
global_route -start_incremental
# Repair slew with the test controls free
# Case analysis makes scan_en a constant in both modes, so its buffer tree carries no slew and
# was never repaired, while the sign-off's electrical check reads it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $ECO_SLEW_MARGIN
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
global_route -end_incremental -congestion_report_file $REPORT_DIR/7_eco_congestion.rpt

# Route the touched nets again
detailed_route -output_drc $REPORT_DIR/7_eco_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
save_stage 7_1_eco
