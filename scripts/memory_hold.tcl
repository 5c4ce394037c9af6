# Hold margins at the memories

source [file join [file dirname [info script]] .. flow settings.tcl]

set run $::env(SIGNOFF_RUN)
set count $::env(PATH_COUNT)

# Read the routed netlist at FF with the sign-off run's parasitics and constraints
foreach lib $FAST_LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_spef $run/parasitics/FF.spef
read_sdc $run/timing/func/FF/effective.sdc
puts "memory hold: read $::env(NETLIST) with $run/parasitics/FF.spef"

# Report the worst hold paths from the memory clocks and into the memory inputs
set memory_clocks [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
set memory_inputs [get_pins -hierarchical {*u_macro/addr_in* *u_macro/wd_in* *u_macro/we_in *u_macro/ce_in \
  *u_macro/w_mask_in* *u_macro/wmask_in* *u_macro/raddr_in* *u_macro/waddr_in* *u_macro/re_in *u_macro/wd_in*}]
puts "memory hold: [llength $memory_clocks] memory clock pins, [llength $memory_inputs] memory input pins"
if {[llength $memory_clocks] != 32 || [llength $memory_inputs] == 0} {
  error "memory hold: expected 32 memory clock pins and some input pins"
}
puts "memory hold: from memory outputs"
report_checks -path_delay min -from $memory_clocks -group_path_count $count -endpoint_path_count 1 \
  -format end -digits 4
puts "memory hold: into memory inputs"
report_checks -path_delay min -to $memory_inputs -group_path_count $count -endpoint_path_count 1 \
  -format end -digits 4
puts "memory hold: worst path from a memory output"
report_checks -path_delay min -from $memory_clocks -digits 4
