# Pembina-CSB power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 1_2_pins

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core, with the block's supply pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_MESH_WIDTH -spacing $PDN_MESH_SPACING \
  -pitch $PDN_MESH_PITCH -offset $PDN_MESH_OFFSET
add_pdn_stripe -grid core -layer M9 -width $PDN_MESH_WIDTH -spacing $PDN_MESH_SPACING \
  -pitch $PDN_MESH_PITCH -offset $PDN_MESH_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Step up through narrow M7 straps at half the mesh pitch, with the cuts spaced apart
# A stack from M6 straight to M9 drew M7 pads as wide as M9, over the M7 width limit, and V6
# arrays closer than the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_MID_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $PDN_MID_CUT_PITCH
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_UPPER_CUT_PITCH

# Drop the M5 straps onto the memories' M4 supply pins
define_pdn_grid -name memories -macro -cells [list $DATA_BANK_MASTER $INDEX_MASTER] \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] \
  -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check that both nets reach every supply pin
check_power_grid -net VDD -floorplanning -error_file $REPORT_DIR/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $REPORT_DIR/grid_vss.rpt

save_stage 1_3_power_grid
