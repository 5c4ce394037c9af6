# Pembina-CSB fill, checks and final views

set BOTH_CORNERS 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set stage $::env(STAGE)
load_stage $::env(FROM_STAGE)
set ::clock_tree_built 1
load_timing $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Fill the rows and join the new cells' supplies
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Antennas
# The platform's technology LEF carries no antenna rules, so this check has nothing to measure.
check_antennas -report_file $REPORT_DIR/${stage}_antenna.rpt

# Count the hold buffers against the cell area
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold repair: %d hold buffers, %.1f um2, %.1f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Write the stage and the final views
save_stage $stage 1
write_db $LAYOUT_DIR/final.odb
write_def $LAYOUT_DIR/final.def
write_verilog $LAYOUT_DIR/final.v
puts "final: wrote $LAYOUT_DIR/final.odb, final.def and final.v from $stage"

# Time on extracted wires at both corners
# Extraction refuses a layout with shorts, and the stage then fails after its views are written.
# The timer takes the extracted wires only through a SPEF file. The platform has one set of rules, so
# both corners read the same file.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/$stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $LAYOUT_DIR/$stage.spef
}
report_corner_slack $stage
report_clock_classes $stage
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock \
  > $REPORT_DIR/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -format full_clock \
  > $REPORT_DIR/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORT_DIR/${stage}_electrical.rpt

