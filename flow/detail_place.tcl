# Pembina-CSB design repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_stitch
load_timing $::env(SDC_FUNC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Free the test controls while repairing, so that each gets its own buffer tree
# The functional constraints hold them at 0, and repair leaves the loads of a constant port alone.
set test_ports [get_ports [list $SCAN_ENABLE_PORT scan_mode]]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Repair setup at the slow corner ahead of the clock tree
repair_timing -setup
global_connect

# Legalize and refine
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

save_stage 2_place 1

# Write the placed netlist for the equivalence check
write_verilog $LAYOUT_DIR/2_place.v
