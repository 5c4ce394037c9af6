# Pembina-CSB flow checks

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage $::env(STAGE)
load_timing $::env(SDC)

# Time every endpoint and clock every register
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "check: the $mode constraints leave paths or registers untimed"
}

# Legal placement, macros included
check_placement -verbose

# Supplies reach every cell and macro
check_power_grid -net VDD
check_power_grid -net VSS

if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}

puts "check: $mode constraints read and checks made on $::env(STAGE)"
