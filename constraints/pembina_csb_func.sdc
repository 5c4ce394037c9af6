# Pembina-CSB functional mode

# Times in ps, capacitance in fF
# The clk_core period comes from the speed grade's file, read ahead of this one. Every other number
# here is the same for both grades: the port budgets of the ingest, descriptor, gather and scan ports
# stay in ps, and the south edge and resets take half the period of their clock.
if {![info exists core_period]} {
  error "pembina_csb_func.sdc: no core_period; read constraints/grade_1125mhz.sdc or grade_1200mhz.sdc first"
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_reg is clk_core through the divider's clock gate. It is high for one clk_core high phase out of
# every two cycles, so it is described by the master's edges and not by a 50% divide.
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clock_reset.u_reg_clock_gate.u_icg/GCLK]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold both test controls low in this mode, so that every clock gate follows its own enable and the
# memories can be written.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Resets, half the period of their own clock
set reg_period [expr {2 * $core_period}]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
set_input_delay {*}$reg -max [expr {0.5 * $reg_period}] [get_ports rst_reg_n]

# Ingest, west edge
set ingest_in [get_ports {ing_tvalid ing_tdata* ing_tuser*}]
set_input_delay {*}$core -min 0 $ingest_in
set_input_delay {*}$core -max 400 $ingest_in
set_output_delay {*}$core -min 0 [get_ports ing_tready]
set_output_delay {*}$core -max 400 [get_ports ing_tready]

# Descriptors, north edge
set desc_in [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 $desc_in
set_input_delay {*}$core -max 445 $desc_in
set_output_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 445 [get_ports desc_ready]

# Gather output, east edge
set gather_out [get_ports {gth_tvalid gth_tdata* gth_tuser* gth_tlast}]
set_input_delay {*}$core -min 0 [get_ports gth_tready]
set_input_delay {*}$core -max 480 [get_ports gth_tready]
set_output_delay {*}$core -min 0 $gather_out
set_output_delay {*}$core -max 480 $gather_out

# Register access, south edge, half the clk_reg period
set axil_in [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
                        axil_arvalid axil_araddr* axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid
                         axil_rdata* axil_rresp*}]
set_input_delay {*}$reg -min 0 $axil_in
set_input_delay {*}$reg -max [expr {0.5 * $reg_period}] $axil_in
set_output_delay {*}$reg -min 0 $axil_out
set_output_delay {*}$reg -max [expr {0.5 * $reg_period}] $axil_out

# axil_phase is the divider register on clk_core, and the master takes it as its clock enable at
# every clk_core edge. It therefore gets half the clk_core period, like the rest of the south edge.
set_output_delay {*}$core -min 0 [get_ports axil_phase]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports axil_phase]

# Scan ports, held or idle in this mode
set scan_in_ports [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 $scan_in_ports
set_input_delay {*}$core -max 445 $scan_in_ports
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 445 [get_ports scan_out*]
