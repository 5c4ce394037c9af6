# Pembina-CSB layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout as DEF
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]

# Draw cells, macros and pins without the supply nets
set options {}
foreach {control state} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Names" false
  "Tracks/Pref" false
  "Tracks/Non Pref" false
} {
  lappend options -display_option [list $control $state]
}
save_image {*}$options -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
