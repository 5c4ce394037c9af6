# Pembina-CSB global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
load_timing $::env(SDC_FUNC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Check the constraints before the placer leans on them
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks

# Place for timing and room for routes
set options [list -density $PLACE_DENSITY -random_seed $PLACE_SEED]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 2_1_global_place
