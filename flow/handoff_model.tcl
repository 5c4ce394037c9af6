# Pembina-CSB timing view of one corner

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set final_odb $::env(FINAL_ODB)
set spef $::env(SPEF)
set sdc $::env(MODEL_SDC)
set liberty $::env(LIBERTY)

# Pick the cell views of the corner
# The memories have a typical view only, and it serves at every corner.
switch -- $corner {
  ss { set corner_libs $LIB_FILES }
  tt { set corner_libs [string map {_SS_ _TT_} $LIB_FILES] }
  ff { set corner_libs $FAST_LIB_FILES }
  default { error "handoff: unknown corner $corner" }
}
foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "handoff: no view $lib for corner $corner"
  }
  read_liberty $lib
}

# Open the routed block and time it on its extracted wires
# Only this corner is loaded, so no other corner's delays reach the view.
read_db $final_odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "handoff: timing $final_odb at $corner with $sdc and $spef"

# Write the view
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $liberty
puts "handoff: wrote $liberty"
