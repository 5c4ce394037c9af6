# Pembina-CSB hand-off views

source [file join [file dirname [info script]] settings.tcl]

set final_odb $::env(FINAL_ODB)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Open the routed block
foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $final_odb
set block [ord::get_db_block]
puts "handoff: read $final_odb, [llength [$block getInsts]] instances"

# Write the abstract
# Every layer in use is blocked over the whole die, pins included, so that no modem wire is routed
# over the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef
puts "handoff: wrote $handoff_dir/$DESIGN_NAME.lef"

# Write the netlists, without and with the fill, decap and tap cells
set physical_cells [concat $FILL_CELLS $TAP_CELL_NAME]
write_verilog -remove_cells $physical_cells $handoff_dir/$DESIGN_NAME.v
write_verilog -include_pwr_gnd $handoff_dir/${DESIGN_NAME}_physical.v
puts "handoff: wrote $handoff_dir/$DESIGN_NAME.v and ${DESIGN_NAME}_physical.v"
