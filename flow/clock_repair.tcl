# Pembina-CSB timing repair behind the clock tree

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Read the constraints again, so that the port budgets count from the built tree
load_stage 3_1_clock_tree
set ::clock_tree_built 1
load_timing $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
report_corner_slack 3_1_clock_tree

# Put a buffer between every switching port and the logic, as the sign-off asks
buffer_ports -inputs -outputs

# Repair setup at SS, then hold at both corners
repair_timing -setup -setup_margin $SETUP_MARGIN
set area_before_hold [rsz::design_area]
set cells_before_hold [llength [get_cells *]]
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
set hold_area [expr {1e12 * ([rsz::design_area] - $area_before_hold)}]
puts [format "hold repair: %d cells, %.1f um2" [expr {[llength [get_cells *]] - $cells_before_hold}] $hold_area]

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack 3_cts
report_clock_classes 3_cts
report_design_area
save_stage 3_cts 1
