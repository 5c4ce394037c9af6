# Timing of a sign-off run

# Read a sign-off run's layout at one corner as that run timed it
# The run's own database, Liberty copies and effective constraints are read, and its SPEF with the
# hierarchy divider that the SPEF names. The effective constraints are written in ns and fF, where
# the cells' Liberty is in ps.
proc read_signoff_timing {run corner} {
  set setup_file $run/timing/func/$corner/sta.tcl
  set setup [open $setup_file]
  set text [read $setup]
  close $setup
  if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs_command]} {
    error "signoff timing: no Liberty list in $setup_file"
  }
  foreach lib [eval [string range $libs_command 1 end-1]] {
    read_liberty $lib
  }
  read_db $run/layout/final.odb
  set spef $run/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $run/timing/func/$corner/effective.sdc
  puts "signoff timing: read $run/layout/final.odb at $corner with $spef"
}
