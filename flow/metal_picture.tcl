# Pembina-CSB picture of the metal-only change of release 2.3

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]
set block [ord::get_db_block]

# Sort the new nets, the used spares, the unused spares and the slave's registers
set used {}
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco23_* [$net getName]]} {
    lappend new_nets [$net getName]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match spare_* $name] && $name ni $used} {
        lappend used $name
      }
    }
  }
}
set unused {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $used && ![string match *_tie* $name]} {
    lappend unused $name
  } elseif {[string match u_regs.* $name] || [string match u_ingest.ev_ing_error* $name]} {
    lappend registers $name
  }
}
puts "picture: [llength $new_nets] new nets, [llength $used] used spares, [llength $unused] unused spares"
if {![llength $new_nets] || ![llength $used]} {
  error "picture: the layout holds no used spare"
}

proc draw {} {
  global new_nets used unused registers

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach name $registers {
    gui::highlight_inst $name 3
  }
  foreach name $unused {
    gui::highlight_inst $name 2
  }
  foreach name $used {
    gui::highlight_inst $name 1
  }
  foreach name $new_nets {
    gui::highlight_net $name 4
  }
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
}

gui::show draw false
