# Project checks and sign-off

CHECKS_DIR ?= build/checks
CHECK_DEF ?= build/layout/final.def
CHECK_CHAINS ?= build/layout/scan_chains.txt
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_SIGNOFF ?=
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
SCAN_DIR := $(CHECKS_DIR)/scan
OWN_CHECKS := clock-report area-report scan-shift floorplan-final trunk-rule

# Later steps are started by a plain make command and not by $(MAKE), so that make -n signoff only
# prints the sign-off run instead of starting it.
CHECK_MAKE := make --no-print-directory

include tools/checks_sim.mk

.PHONY: clock-report area-report scan-shift scan-shift-prepare floorplan-final path-classes project-checks signoff

# Clock insertion delay, skew and memory clock offsets at SS and FF
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/clock_report.py --def $(CHECK_DEF) --work $(CHECKS_DIR)/clock \
	  --report $(CHECKS_DIR)/clock_report.rst --sdc $(SDC_FUNC) \
	  $(if $(CHECK_SPEF_SLOW),--spef-slow $(CHECK_SPEF_SLOW)) $(if $(CHECK_SPEF_FAST),--spef-fast $(CHECK_SPEF_FAST)) \
	  $(if $(CHECK_SIGNOFF),--signoff $(CHECK_SIGNOFF))

# Clock report on a bad input: a copy of release 2.1's layout in which one memory clock gate also
# clocks a register, taken off its own clock net. The target passes only when the report fails on
# that gate. Parasitics are estimated, because the copy no longer matches the extracted nets.
CLOCK_BAD_GATE_FROM ?= build/release_2_1/layout/final.def
CLOCK_BAD_GATE_DIR ?= build/lp/clock_trial/bad_gate
CLOCK_BAD_GATE := u_even_group.g_bank[0].u_sram.u_clock_gate.u_icg
CLOCK_BAD_GATE_SDC := constraints/grade_1200mhz.sdc constraints/pembina_csb_func.sdc

.PHONY: clock-report-bad-gate
clock-report-bad-gate:
	@mkdir -p $(CLOCK_BAD_GATE_DIR)
	@GATE='$(subst [,\[,$(subst ],\],$(CLOCK_BAD_GATE)))' awk ' \
	  /^COMPONENTS / { section = "components" } \
	  /^NETS / { section = "nets" } \
	  /^END / { section = "" } \
	  section == "components" && register == "" && $$3 ~ /^SDFH/ { \
	    register = $$2; print "clock-report-bad-gate: wiring " register " CLK to " ENVIRON["GATE"] " GCLK" > "/dev/stderr" } \
	  section == "nets" && register != "" { \
	    load = "( " register " CLK )"; driver = "( " ENVIRON["GATE"] " GCLK )"; line = $$0; \
	    while ((i = index(line, load)) > 0) line = substr(line, 1, i - 1) substr(line, i + length(load)); \
	    if ((i = index(line, driver)) > 0) { line = substr(line, 1, i + length(driver)) load substr(line, i + length(driver)); wired++ } \
	    $$0 = line } \
	  { print } \
	  END { if (wired != 1) { print "clock-report-bad-gate: the gate net was found " wired + 0 " times" > "/dev/stderr"; exit 1 } }' \
	  $(CLOCK_BAD_GATE_FROM) > $(CLOCK_BAD_GATE_DIR)/bad_gate.def
	@echo "clock-report-bad-gate: running the clock report on $(CLOCK_BAD_GATE_DIR)/bad_gate.def"
	@$(PYTHON) scripts/clock_report.py --def $(CLOCK_BAD_GATE_DIR)/bad_gate.def --work $(CLOCK_BAD_GATE_DIR)/clock \
	  --report $(CLOCK_BAD_GATE_DIR)/clock_report.rst --sdc $(CLOCK_BAD_GATE_SDC) \
	  > $(CLOCK_BAD_GATE_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep "^clock_report: FAIL" $(CLOCK_BAD_GATE_DIR)/clock_report.log; \
	  if [ $$status -eq 0 ]; then echo "clock-report-bad-gate: FAIL: the report passed the bad input"; exit 1; fi; \
	  if grep -qF "clock_report: FAIL: memory clock gate $(CLOCK_BAD_GATE) " $(CLOCK_BAD_GATE_DIR)/clock_report.log; then \
	    echo "clock-report-bad-gate: pass: the report failed on $(CLOCK_BAD_GATE) with exit $$status"; \
	  else \
	    echo "clock-report-bad-gate: FAIL: the report failed for another reason, see $(CLOCK_BAD_GATE_DIR)/clock_report.log"; exit 1; \
	  fi

# Utilization, hold-buffer area and threshold mix
area-report:
	@mkdir -p $(CHECKS_DIR)
	@echo "area report: reading $(CHECK_DEF)"
	@DEF=$(CHECK_DEF) REPORT=$(CHECKS_DIR)/area_report.rst openroad -no_init -no_splash -exit -threads 1 \
	  scripts/area_report.tcl > $(CHECKS_DIR)/area_report.log 2>&1; status=$$?; \
	  grep "^area report" $(CHECKS_DIR)/area_report.log || tail -n 20 $(CHECKS_DIR)/area_report.log; \
	  [ $$status -eq 0 ] || echo "area report: FAIL: exit $$status, see $(CHECKS_DIR)/area_report.log"; \
	  exit $$status

# Scan shift through every chain of the layout netlist
# The preparing step keeps its exit code instead of stopping make, so that a chain which fails the
# netlist trace is still simulated. The judging step fails on either code.
scan-shift-prepare:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_shift_check.py prepare --def $(CHECK_DEF) --chains $(CHECK_CHAINS) --work $(SCAN_DIR); \
	  echo $$? > $(SCAN_DIR)/prepare.rc

scan-shift-sim: scan-shift-prepare

scan-shift: scan-shift-sim
	@$(PYTHON) scripts/scan_shift_check.py judge --work $(SCAN_DIR)

# Worst setup path of each path class of the 1.2 GHz grade, on a sign-off run's own timing
# Release 1.0 has no counter write paths: give it PATH_CLASSES without counter_write.
path-classes:
	@mkdir -p $(CHECKS_DIR)
	@SIGNOFF_RUN=$(SIGNOFF_OUT) openroad -no_init -no_splash -exit -threads 2 scripts/path_classes.tcl \
	  > $(CHECKS_DIR)/path_classes.log 2>&1; status=$$?; \
	  grep -h '^path classes' $(CHECKS_DIR)/path_classes.log | tee $(CHECKS_DIR)/path_classes.txt; \
	  [ $$status -eq 0 ] || { tail -n 5 $(CHECKS_DIR)/path_classes.log; echo "path classes: FAIL: exit $$status"; }; \
	  exit $$status

# Floorplan and scan targets held on the final layout
floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl $(GRADE_SETTINGS) \
	  --chains $(CHECK_CHAINS) --netlist $(CHECK_SYNTH_NETLIST)

# Run every project check, and fail at the end if one failed
project-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) $$check || { echo "checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Rebuild release 1.0 to GDS, apply the release 1.1 ECO to it, and lay out release 2.0, the 1.2 GHz
# grade, from the release 1.1 sources, and release 2.1, the grade with memory clock gating. For each
# release, run its sign-off configuration and the project checks on its layout. Releases 1.0 and 1.1 add the four-state power-up run, the bench at the
# other lane count and the ING_SYMBOLS saturation run on their sources, and release 2.0 the power-up
# and saturation runs at its clock. The clock reports read the parasitics that each sign-off run
# extracted, where it left them. Release 1.1 adds the equivalence job of its RTL against release
# 1.0's, and release 2.0 the equivalence of its netlist with the release 1.1 RTL and the check that
# its pin file holds release 1.0's pins, and the mutant draws of seeds 2 and 3 on its sources.
# Release 2.1 adds the check of its pins, its power-up and saturation runs, the equivalence of its
# netlist with its RTL and of its RTL with release 2.0's, and the memory clock edge count. Release 2.2,
# release 2.1 with spare cells, adds the check of its pins, the spare report and its bad inputs, and
# the power-up, saturation and edge count runs of its RTL, which is release 2.1's. Release 2.3, the
# metal-only change of release 2.2, adds the check of its pins, its project checks (among them the
# spare report, the scan check, the layer comparison with release 2.2 and the proof of its terms, each
# with its bad input), the power-up, saturation and edge count runs of its sources, its bench on bad
# copies of its RTL, the edge count on the copy of a surviving mutant, the mutant draws of seeds 2 and
# 3 on its sources, and the proof of its RTL against release 2.1's with its bad input.
SIGNOFF_OUT := build/signoff/pembina_csb
# Releases 2.0 and 2.3 add two more mutant draws on their sources, each into its own folder
MUTANT_SEEDS := 2 3
MUTANT_JOBS ?= 8

signoff: final build/layout/final.def eco-final eco-synth grade-final lp-final spare-final metal-final metal-synth
	@status=0; failed=""; \
	echo "signoff: release 1.0, running signoff/pembina_csb.toml"; \
	signoff run signoff/pembina_csb.toml || { status=1; failed="$$failed sign-off"; }; \
	spefs=""; \
	if [ -f $(SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(SIGNOFF_OUT)"; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) $$check $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	$(CHECK_MAKE) worst-paths || { status=1; failed="$$failed worst-paths"; }; \
	$(CHECK_MAKE) path-classes PATH_CLASSES="descriptor_input funnel_shift index_to_address index_to_guard" \
	  || { status=1; failed="$$failed path-classes"; }; \
	for check in powerup-xcheck bench-lanes saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "signoff: release 1.1, running signoff/pembina_csb_eco.toml"; \
	signoff run signoff/pembina_csb_eco.toml || { status=1; failed="$$failed sign-off-1.1"; }; \
	for check in eco-checks eco-sims eco-equiv; do \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "signoff: release 2.0, running signoff/pembina_csb_1200mhz.toml"; \
	signoff run signoff/pembina_csb_1200mhz.toml || { status=1; failed="$$failed sign-off-2.0"; }; \
	for seed in $(MUTANT_SEEDS); do \
	  echo "signoff: release 2.0, mutant draw of seed $$seed into $(GRADE2_SIGNOFF_OUT).seed$$seed"; \
	  signoff run signoff/pembina_csb_1200mhz.toml --only mutants --seed $$seed -j $(MUTANT_JOBS) \
	    --out $(GRADE2_SIGNOFF_OUT).seed$$seed || { status=1; failed="$$failed mutants-seed-$$seed"; }; \
	done; \
	for check in grade-pins-check grade-checks grade-sims grade-equiv; do \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "signoff: release 2.1, running signoff/pembina_csb_1200mhz_lp.toml"; \
	signoff run signoff/pembina_csb_1200mhz_lp.toml || { status=1; failed="$$failed sign-off-2.1"; }; \
	for check in lp-pins-check lp-checks lp-sims lp-equiv lp-equiv-rtl lp-edges lp-power; do \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "signoff: release 2.2, running signoff/pembina_csb_1200mhz_spare.toml"; \
	signoff run signoff/pembina_csb_1200mhz_spare.toml || { status=1; failed="$$failed sign-off-2.2"; }; \
	for check in spare-pins-check spare-checks spare-sims spare-edges; do \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "signoff: release 2.3, running signoff/pembina_csb_1200mhz_metal.toml"; \
	signoff run signoff/pembina_csb_1200mhz_metal.toml || { status=1; failed="$$failed sign-off-2.3"; }; \
	for seed in $(MUTANT_SEEDS); do \
	  echo "signoff: release 2.3, mutant draw of seed $$seed into $(METAL_SIGNOFF_OUT).seed$$seed"; \
	  signoff run signoff/pembina_csb_1200mhz_metal.toml --only mutants --seed $$seed -j $(MUTANT_JOBS) \
	    --out $(METAL_SIGNOFF_OUT).seed$$seed || { status=1; failed="$$failed metal-mutants-seed-$$seed"; }; \
	done; \
	for check in metal-pins-check metal-checks metal-sims metal-bench-bad metal-edges metal-edges-mutant metal-equiv metal-equiv-bad; do \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: FAILED:$$failed"; fi; \
	exit $$status
