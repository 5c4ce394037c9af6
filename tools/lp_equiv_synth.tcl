# Synthesis for the release equivalence check

lassign $argv out_dir threads lanes
set sources [lrange $argv 3 end]
file mkdir $out_dir
puts "lp-equiv synth: UNPACK_LANES=$lanes, [llength $sources] sources, results in $out_dir"

set_thread_count $threads
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar the cells that the design's synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register under its own name and polarity, so that the check pairs them one to one
# No clock gates are inferred, because the word-level view is not written beside them (FLOW-057).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

# Read the design
read_rtl -top pembina_csb -undefined fixed -parameter UNPACK_LANES=$lanes $sources

# Build for area, with the word-level view of the RTL under the netlist's register names
synthesize -words $out_dir/words.v
write_netlist $out_dir/pembina_csb.v
write_register_record $out_dir/registers.tsv
puts "lp-equiv synth: done"
