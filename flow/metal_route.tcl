# Pembina-CSB release 2.3 routing of the changed nets, every other wire held fixed

source [file join [file dirname [info script]] common.tcl]

read_def $LAYOUT_DIR/1_metal_held.def
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $REPORT_DIR/metal_congestion.rpt
detailed_route -output_drc $REPORT_DIR/metal_drc.rpt -droute_end_iter $ROUTE_ITERATIONS -verbose 1
write_def $LAYOUT_DIR/1_metal_routed.def
puts "metal: wrote $LAYOUT_DIR/1_metal_routed.def"
