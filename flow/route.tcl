# Pembina-CSB detailed routing

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]

load_stage 4_groute
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route on the global guides and keep the rule report
detailed_route -output_drc $REPORT_DIR/5_route_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
save_stage 5_route
