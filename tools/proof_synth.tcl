# Synthesis of a unit for an equivalence proof

lassign $argv out_dir top threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
puts "proof synth: $top, [llength $sources] sources, results in $out_dir"

set_thread_count $threads
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Keep every register under its own name and polarity, as the design's synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

read_rtl -top $top $sources
synthesize
write_netlist $out_dir/$top.v
puts "proof synth: done"
