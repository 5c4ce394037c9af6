# Pembina-CSB picture of the counter ECO

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def [file normalize $::env(DEF)]
set block [ord::get_db_block]

# Sort the cells of the register file and the counters
set groups [dict create added {} registers {} counters {} register_file {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name]} {
    dict lappend groups added $name
  } elseif {[string match u_regs.counter_write* $name]} {
    dict lappend groups registers $name
  } elseif {[regexp {^u_status\.(desc_errors|ing_errors|ing_symbols)} $name]} {
    dict lappend groups counters $name
  } elseif {[string match u_regs.* $name]} {
    dict lappend groups register_file $name
  }
}
dict for {group names} $groups {
  puts "picture: $group [llength $names] cells"
}
if {[llength [dict get $groups registers]] != 19 || [llength [dict get $groups counters]] != 48} {
  error "picture: the layout does not hold the 19 new registers and the 48 counter registers"
}

proc draw {} {
  global groups

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach {group color} {added 4 registers 1 counters 2 register_file 3} {
    foreach name [dict get $groups $group] {
      gui::highlight_inst $name $color
    }
  }
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) [file normalize $::env(IMAGE)]
}

gui::show draw false
