# Release 2.0 build variables, and release 2.1's where RELEASE=2.1

# Folders
GRADE_DIR := build/grade_$(GRADE)
LAYOUT_DIR := $(GRADE_DIR)/layout

# Sources: the frozen RTL with the release 1.1 patch, as make eco-src applies it
SYNTH_DIR := $(GRADE_DIR)/synth
SYNTH_DESIGN := grade/design.json
SYNTH_PREREQS := build/eco/src/patched.sha256

# Settings that differ from the 1.125 GHz grade's, read after flow/settings.tcl
GRADE_SETTINGS := grade/settings.tcl

# The grade's simulations run the locked bench at its own clock
SIM_PERIOD_NS := 0.833

# Pictures of the grade's layout for the documents
DOC_LAYOUT_PICTURE := doc/layout_1200mhz.png
DOC_FLOORPLAN_PICTURE := doc/floorplan_1200mhz.png

# Release 1.0's pins, as the grade's pin stage reads them
GRADE_PIN_PLACEMENT := grade/pins_release_1_0.txt

# Path classes of the placement report, the four of release 1.0 and the counter writes of 1.1
PATH_CLASSES := descriptor_input funnel_shift index_to_address index_to_guard counter_write

# Release 2.1: release 2.0's sources with the memory clock gates, its own folder and settings
ifeq ($(RELEASE),2.1)
GRADE_DIR := build/release_2_1
LAYOUT_DIR := $(GRADE_DIR)/layout
SYNTH_DIR := $(GRADE_DIR)/synth
SYNTH_DESIGN := lp/design.json
SYNTH_PREREQS := build/lp/src/patched.sha256
GRADE_SETTINGS := lp/settings.tcl
DOC_LAYOUT_PICTURE := doc/layout_2_1.png
DOC_FLOORPLAN_PICTURE := $(LAYOUT_DIR)/floorplan.png
PATH_CLASSES += bank_gate_enable index_read_enable index_write_enable
endif

# Release 2.3: release 2.1's sources with the register map change, synthesized as usual for the
# sign-off's equivalence; its layout is the metal-only change of metal/metal.mk
ifeq ($(RELEASE),2.3)
GRADE_DIR := build/release_2_3
LAYOUT_DIR := $(GRADE_DIR)/layout
SYNTH_DIR := $(GRADE_DIR)/synth
SYNTH_DESIGN := metal/design.json
SYNTH_PREREQS := build/release_2_3/src/patched.sha256
GRADE_SETTINGS := lp/settings.tcl
PATH_CLASSES += bank_gate_enable index_read_enable index_write_enable
endif
