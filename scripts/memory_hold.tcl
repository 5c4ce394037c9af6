# Hold margins at the memories

set run $::env(SIGNOFF_RUN)
set count $::env(PATH_COUNT)

# Read the routed layout at FF as the sign-off run timed it
source [file join [file dirname [info script]] signoff_timing.tcl]
read_signoff_timing $run FF
puts "memory hold: read $run/layout/final.odb with $run/parasitics/FF.spef"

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

# Fail where no hold path leaves a memory or one misses
set worst [lindex [find_timing_paths -path_delay min -from $memory_clocks -group_path_count 1] 0]
if {$worst eq ""} {
  error "memory hold: no hold path from a memory output"
}
set slack [expr {1e12 * [$worst slack]}]
puts [format "memory hold: worst slack from a memory output %.1f ps, to %s" $slack \
  [get_full_name [get_property $worst endpoint]]]
if {$slack < 0} {
  error "memory hold: a hold path from a memory output misses"
}
