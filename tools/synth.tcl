# Pembina-CSB synthesis

lassign $argv out_dir lanes threads grade_sdc sdc
set sources [lrange $argv 5 end]
file mkdir $out_dir
puts "synth: UNPACK_LANES=$lanes, [llength $sources] sources, results in $out_dir"

set_thread_count $threads

# Read the slow corner in the order given, RVT first and the memories last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar the cells that the layout flow can't use
# The flow swaps DFFHQN flops for SDFH scan flops, so no flop without a scan twin may appear, and only
# the RVT ICGx1 is left for gating because clock cells stay RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

# Gate the clocks of wide enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# Read the design
read_rtl -top pembina_csb -parameter UNPACK_LANES=$lanes $sources
# The speed grade's file only sets the clk_core period, which read_sdc then sees
source $grade_sdc
puts "synth: grade $grade_sdc, clk_core period $core_period ps"
read_sdc -read_dir /opt/signoff $sdc

# Build, keeping the stages and hints for the equivalence check
puts "synth: synthesizing"
synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_hints $out_dir/hints

# Write the netlist and the register record
write_netlist $out_dir/pembina_csb.v
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
puts "synth: done"
