# Pembina-CSB timing view figures

set design pembina_csb
set handoff_dir $::env(HANDOFF_DIR)
set corners {ss tt ff}

# Load the three views, one a corner, under the wrapper
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff_dir/${design}_$corner.lib
}
read_verilog $::env(WRAPPER)
link_design ${design}_wrapper

# Constrain the ports at zero delay, with the block's own loads
# The clock is propagated, so the block's own tree stays in every arc. An ideal clock would take it out.
set period 889.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {gth_tvalid gth_tdata* gth_tuser* gth_tlast}]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

proc path_time {endpoint delay corner which} {
  set ends [find_timing_paths -to $endpoint -path_delay $delay -corner $corner]
  if {[llength $ends] == 0} {
    error "handoff figures: no $delay path to [get_full_name $endpoint] at $corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] $which]]
}

# Report clock-to-output and setup and hold of a few ports
set report [open $::env(REPORT) w]
set outputs {ing_tready desc_ready gth_tvalid gth_tdata[0] gth_tdata[383] gth_tlast axil_rdata[0] axil_phase}
set inputs {ing_tvalid ing_tdata[0] desc_valid desc_data[0] gth_tready axil_wdata[0] rst_core_n}
puts $report [format "%-16s %-6s %12s %12s" port corner "early (ps)" "late (ps)"]
foreach port $outputs {
  foreach corner $corners {
    set early [path_time [get_ports $port] min $corner data_arrival_time]
    set late [path_time [get_ports $port] max $corner data_arrival_time]
    puts $report [format "%-16s %-6s %12.1f %12.1f   clock to output" $port $corner $early $late]
  }
}
foreach port $inputs {
  foreach corner $corners {
    set pin [get_pins u_block/$port]
    set hold [path_time $pin min $corner data_required_time]
    set setup [expr {$period - [path_time $pin max $corner data_required_time]}]
    puts $report [format "%-16s %-6s %12.1f %12.1f   hold, setup" $port $corner $hold $setup]
  }
}
close $report
puts "handoff figures: wrote $::env(REPORT)"
