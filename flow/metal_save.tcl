# Pembina-CSB release 2.3 routed layout, saved as the stage database

source [file join [file dirname [info script]] common.tcl]

read_def $LAYOUT_DIR/1_metal.def
save_stage 1_metal
