# Pembina-CSB scan shift mode

# Times in ps, capacitance in fF
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold both test controls high in this mode. Every clock gate, the clk_reg gate included, is then open,
# so every register shifts on clk_core and no clk_reg is defined.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {gth_tvalid gth_tdata* gth_tuser* gth_tlast}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both memories have a typical view only, so their own delays get twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Every port at 4 ns, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -max 4000 [all_outputs]
