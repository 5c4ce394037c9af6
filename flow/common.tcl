# Pembina-CSB layout session set-up

source [file join [file dirname [info script]] settings.tcl]

# A speed grade other than the first gives the settings that differ in a file of its own
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

set LAYOUT_DIR $::env(LAYOUT_DIR)
set REPORT_DIR $LAYOUT_DIR/reports
file mkdir $REPORT_DIR

# Read technology, cells and timing views, at SS or at SS and FF
read_lef $TECH_LEF
foreach lef $SC_LEFS {
  read_lef $lef
}
foreach lef $MACRO_LEFS {
  read_lef $lef
}
if {[info exists ::BOTH_CORNERS] && $::BOTH_CORNERS} {
  define_corners ss ff
  foreach lib $LIB_FILES {
    read_liberty -corner ss $lib
  }
  foreach lib $FAST_LIB_FILES {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $LIB_FILES {
    read_liberty $lib
  }
}

# Give the mesh layers the extraction rules' resistance, which the technology file leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Open the previous stage
proc load_stage {name} {
  read_db $::LAYOUT_DIR/$name.odb
}

# Time a placed stage in one mode
# The functional mode is a list of files: the speed grade's period, then the constraints.
proc load_timing {sdc_files} {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $::SET_RC_TCL
  set_dont_use $::DONT_USE_CELLS
}

# Save a stage's database, and its DEF where other tools read it
proc save_stage {name {with_def 0}} {
  write_db $::LAYOUT_DIR/$name.odb
  if {$with_def} {
    write_def $::LAYOUT_DIR/$name.def
  }
  puts "saved $name"
}

# Find instances by master and hierarchy
proc find_instances {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase \
    [natural_key [$a getName]] [natural_key [$b getName]]]
}

# Pad the numbers in a name so that bank 10 follows bank 9
proc natural_key {name} {
  set key ""
  foreach {whole text digits} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text
    if {$digits ne ""} {
      append key [format %08d [scan $digits %d]]
    }
  }
  return $key
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
