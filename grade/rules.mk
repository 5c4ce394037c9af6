# Release 2.0 targets

# Each target runs make again with GRADE=1200mhz, so that the stage scripts, constraints and checks of
# the 1.125 GHz grade build and judge this grade into build/grade_1200mhz.

GRADE2 := 1200mhz
GRADE2_DIR := build/grade_$(GRADE2)
GRADE2_LAYOUT := $(GRADE2_DIR)/layout
GRADE2_MAKE := $(CHECK_MAKE) GRADE=$(GRADE2)
GRADE2_SIGNOFF_OUT := build/signoff/pembina_csb_$(GRADE2)
GRADE2_PINS := grade/pins_release_1_0.txt

.PHONY: grade-synth grade-place grade-final grade-picture grade-pins grade-pins-check grade-checks grade-sims \
  grade-ci-flow grade-early grade-abstract grade-abstract-bad grade-pins-bad

grade-synth:
	@$(GRADE2_MAKE) synth
grade-place:
	@$(GRADE2_MAKE) place
grade-final:
	@$(GRADE2_MAKE) final

# Release 1.0's pins, which the grade's pin stage draws as they stand
# grade-pins writes the file from release 1.0's final DEF; grade-pins-check fails where the committed
# file differs from that DEF's pins.
grade-pins: $(LAYOUT_DIR)/7_eco.odb
	$(PYTHON) scripts/pin_placement.py --def $(LAYOUT_DIR)/final.def --out $(GRADE2_PINS)

grade-pins-check: $(LAYOUT_DIR)/7_eco.odb
	$(PYTHON) scripts/pin_placement.py --def $(LAYOUT_DIR)/final.def --out $(GRADE2_PINS) --check

# Bad input: the pin file with the lower left corner of gth_tvalid moved 0.1 um down must fail
GRADE2_PINS_BAD := $(GRADE2_DIR)/bad_input/pins_gth_tvalid_moved.txt

grade-pins-bad: $(LAYOUT_DIR)/7_eco.odb
	@mkdir -p $(dir $(GRADE2_PINS_BAD))
	@sed 's/^{gth_tvalid} M6 315.993 138.880 /{gth_tvalid} M6 315.993 138.780 /' $(GRADE2_PINS) > $(GRADE2_PINS_BAD)
	@test "$$(diff $(GRADE2_PINS) $(GRADE2_PINS_BAD) | grep -c '^>')" -eq 1 \
	  || { echo "grade-pins-bad: FAIL: the moved pin did not apply"; exit 1; }
	@if $(PYTHON) scripts/pin_placement.py --def $(LAYOUT_DIR)/final.def --out $(GRADE2_PINS_BAD) --check; then \
	  echo "grade-pins-bad: the pin file with gth_tvalid moved passed"; exit 1; \
	else echo "grade-pins-bad: the pin file with gth_tvalid moved fails, as it must"; fi

# Project checks on the grade's layout, as on release 1.0's, with the grade's constraints
# The clock report reads the parasitics of the grade's sign-off run, where it left them.
GRADE2_CHECK_VARS = CHECK_DEF=$(GRADE2_LAYOUT)/final.def CHECK_CHAINS=$(GRADE2_LAYOUT)/scan_chains.txt \
  CHECKS_DIR=$(GRADE2_DIR)/checks CHECK_SYNTH_NETLIST=$(GRADE2_DIR)/synth/pembina_csb.v \
  CHECK_LAYOUT_NETLIST=$(GRADE2_LAYOUT)/final.v SIGNOFF_OUT=$(GRADE2_SIGNOFF_OUT)

grade-checks:
	@status=0; failed=""; spefs=""; \
	if [ -f $(GRADE2_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(GRADE2_SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(GRADE2_SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(GRADE2_SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(GRADE2_SIGNOFF_OUT)"; \
	fi; \
	for check in clock-report area-report scan-shift floorplan-final worst-paths path-classes; do \
	  echo "grade: $$check on $(GRADE2_LAYOUT)"; \
	  $(GRADE2_MAKE) $$check $(GRADE2_CHECK_VARS) $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "grade: trunk-rule on $(GRADE2_LAYOUT)"; \
	$(PYTHON) scripts/trunk_rule.py --def $(GRADE2_LAYOUT)/final.def || { status=1; failed="$$failed trunk-rule"; }; \
	if [ $$status -eq 0 ]; then echo "grade: every project check passed on $(GRADE2_LAYOUT)"; \
	else echo "grade: FAILED on $(GRADE2_LAYOUT):$$failed"; fi; \
	exit $$status

# The four-state power-up run and the saturation run of the grade's sources
# Both take the grade's clock period by +period_ns.
GRADE2_SIM_VARS = SIM_DESIGN=grade/design.json SIM_TB_DIR=$(ECO_SRC)/tb SIM_DIR=$(GRADE2_DIR)/bench \
  SATURATION_DIR=$(GRADE2_DIR)/saturation SIM_PERIOD_NS=0.833

grade-sims: eco-src
	@status=0; failed=""; \
	for check in powerup-xcheck saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check $(GRADE2_SIM_VARS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "grade: every simulation passed, the power-up and saturation runs at 0.833 ns"; \
	else echo "grade: FAILED:$$failed"; fi; \
	exit $$status

# Continuous integration: the grade's flow through placement, held to the router's own checks, and its
# early sign-off on the placed design
GRADE2_EARLY_JOBS ?= 8
GRADE2_EARLY_OUT ?= build/signoff/pembina_csb_$(GRADE2).early

grade-ci-flow:
	@$(GRADE2_MAKE) ci-flow

grade-early: grade-ci-flow
	signoff run signoff/pembina_csb_$(GRADE2).toml --early $(GRADE2_LAYOUT)/2_place.def \
	  -j $(GRADE2_EARLY_JOBS) --out $(GRADE2_EARLY_OUT)

# The grade's abstract must equal release 1.0's in outline and pins
# make handoff builds release 2.0's views by default and then runs this comparison. Release 1.0's
# abstract is remade first wherever its layout has changed.
# One make at a time remakes it, under a lock, since the hand-offs of 1.1 and 2.0 may run side by side.
ifeq ($(RELEASE),2.0)
handoff: grade-abstract

grade-abstract: $(HANDOFF_DIR)/pembina_csb.lef
	@mkdir -p build/handoff && flock build/handoff.lock $(CHECK_MAKE) RELEASE=1.0 build/handoff/pembina_csb.lef
	@$(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(HANDOFF_DIR)/pembina_csb.lef
endif
