# Release 2.1: the 1.2 GHz grade with a clock gate on each memory clock pin

# Each target runs make again with GRADE=1200mhz RELEASE=2.1, so that the stage scripts, constraints
# and checks of release 2.0 build and judge release 2.1 into build/release_2_1 (grade/grade.mk).
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/release_2_1.patch
LP_PATCHED := $(LP_SRC)/patched.sha256
LP_BUILD := build/release_2_1
LP_LAYOUT := $(LP_BUILD)/layout
LP_MAKE := $(CHECK_MAKE) GRADE=1200mhz RELEASE=2.1
LP_SIGNOFF_OUT := build/signoff/pembina_csb_1200mhz_lp

.PHONY: lp-src lp-synth lp-place lp-final lp-ci-flow lp-early lp-pins-check lp-checks lp-sims

# Copy the release 1.1 sources and apply the release 2.1 patch
# The copy is remade when the patch or a release 1.1 source changes in content, under a lock, as
# make eco-src does.
lp-src: $(LP_PATCHED)

$(LP_PATCHED): $(ECO_PATCHED) $(LP_PATCH) FORCE
	@mkdir -p $(LP_DIR); exec 9> $(LP_DIR)/src.lock; flock 9; \
	new=$$(mktemp $(LP_DIR)/patch_inputs.XXXXXX); \
	cat $(ECO_PATCHED) > $$new && sha256sum $(LP_PATCH) >> $$new; \
	status=0; \
	if ! cmp -s $$new $@; then \
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(LP_SRC)/ && \
	  patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH) && \
	  cp $$new $@ && echo "lp: patched sources in $(LP_SRC)" || status=1; \
	fi; \
	rm -f $$new; exit $$status

lp-synth: lp-src
	@$(LP_MAKE) synth
lp-place: lp-src
	@$(LP_MAKE) place
lp-final: lp-src
	@$(LP_MAKE) final
lp-ci-flow: lp-src
	@$(LP_MAKE) ci-flow

# Continuous integration: the early sign-off of the placed design
LP_EARLY_JOBS ?= 8
LP_EARLY_OUT ?= $(LP_SIGNOFF_OUT).early

lp-early: lp-ci-flow
	signoff run signoff/pembina_csb_1200mhz_lp.toml --early $(LP_LAYOUT)/2_place.def \
	  -j $(LP_EARLY_JOBS) --out $(LP_EARLY_OUT)

# The routed layout keeps release 1.0's pins, as the committed pin file gives them
lp-pins-check: lp-final
	$(PYTHON) scripts/pin_placement.py --def $(LP_LAYOUT)/final.def --out $(GRADE2_PINS) --check

# Project checks on the release 2.1 layout, as on release 2.0's, with the gate enables among the path
# classes. The clock report reads the parasitics of the release's sign-off run, where it left them.
LP_PATH_CLASSES := descriptor_input funnel_shift index_to_address index_to_guard counter_write \
  bank_gate_enable index_read_enable index_write_enable
LP_CHECK_VARS = CHECK_DEF=$(LP_LAYOUT)/final.def CHECK_CHAINS=$(LP_LAYOUT)/scan_chains.txt \
  CHECKS_DIR=$(LP_BUILD)/checks CHECK_SYNTH_NETLIST=$(LP_BUILD)/synth/pembina_csb.v \
  CHECK_LAYOUT_NETLIST=$(LP_LAYOUT)/final.v SIGNOFF_OUT=$(LP_SIGNOFF_OUT) PATH_CLASSES="$(LP_PATH_CLASSES)"

lp-checks:
	@status=0; failed=""; spefs=""; \
	if [ -f $(LP_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(LP_SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(LP_SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(LP_SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(LP_SIGNOFF_OUT)"; \
	fi; \
	for check in clock-report area-report scan-shift floorplan-final worst-paths path-classes; do \
	  echo "lp: $$check on $(LP_LAYOUT)"; \
	  $(LP_MAKE) $$check $(LP_CHECK_VARS) $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "lp: trunk-rule on $(LP_LAYOUT)"; \
	$(PYTHON) scripts/trunk_rule.py --def $(LP_LAYOUT)/final.def || { status=1; failed="$$failed trunk-rule"; }; \
	if [ $$status -eq 0 ]; then echo "lp: every project check passed on $(LP_LAYOUT)"; \
	else echo "lp: FAILED on $(LP_LAYOUT):$$failed"; fi; \
	exit $$status

# The four-state power-up run and the saturation run of the release 2.1 sources at 833 ps
LP_SIM_VARS = SIM_DESIGN=lp/design.json SIM_TB_DIR=$(LP_SRC)/tb SIM_DIR=$(LP_BUILD)/bench \
  SATURATION_DIR=$(LP_BUILD)/saturation SIM_PERIOD_NS=0.833

lp-sims: lp-src
	@status=0; failed=""; \
	for check in powerup-xcheck saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check $(LP_SIM_VARS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "lp: every simulation passed, the power-up and saturation runs at 0.833 ns"; \
	else echo "lp: FAILED:$$failed"; fi; \
	exit $$status

# Split of the power of releases 2.0 and 2.1 in their sign-off runs
# The split must add up to each run's power_mw. Its bad input is a copy of release 2.1's run with one
# memory's row taken out of the instance table, which must fail.
LP_POWER_BAD := $(LP_BUILD)/power_bad

.PHONY: lp-power lp-power-bad
lp-power:
	@mkdir -p $(LP_BUILD)/checks
	@for run in $(GRADE2_SIGNOFF_OUT) $(LP_SIGNOFF_OUT); do \
	  $(PYTHON) scripts/power_split.py --run $$run || exit 1; \
	done | tee $(LP_BUILD)/checks/power_split.txt

lp-power-bad:
	@rm -rf $(LP_POWER_BAD) && mkdir -p $(LP_POWER_BAD)/power
	@cp $(LP_SIGNOFF_OUT)/report.json $(LP_POWER_BAD)/
	@grep -v '^u_index.g_macro\[3\].u_sram.u_macro' $(LP_SIGNOFF_OUT)/power/instances.tsv > $(LP_POWER_BAD)/power/instances.tsv
	@if $(PYTHON) scripts/power_split.py --run $(LP_POWER_BAD); then \
	  echo "lp-power-bad: the table without index macro 3 passed"; exit 1; \
	else echo "lp-power-bad: the table without index macro 3 fails, as it must"; fi

# Picture of the memory clock gates in the routed layout
.PHONY: lp-picture
lp-picture: doc/memory_gates_2_1.png

doc/memory_gates_2_1.png: $(LP_LAYOUT)/7_eco.odb flow/gate_picture.tcl
	@echo "layout: picture $@"
	@DEF=$(LP_LAYOUT)/final.def IMAGE=$@ RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -no_settings -exit flow/gate_picture.tcl > $(LP_LAYOUT)/logs/gate_picture.log 2>&1 \
	  || { tail -n 20 $(LP_LAYOUT)/logs/gate_picture.log; exit 1; }
	@grep -h '^picture:' $(LP_LAYOUT)/logs/gate_picture.log | sed 's/^/layout:   /'

# The abstract of release 2.1 must equal release 1.0's in outline and pins
# make handoff RELEASE=2.1 builds release 2.1's views and then runs this comparison. Release 1.0's
# abstract is remade first wherever its layout has changed, under a lock, since the hand-offs of
# several releases may run side by side.
ifeq ($(RELEASE),2.1)
.PHONY: lp-abstract
handoff: lp-abstract

lp-abstract: $(HANDOFF_DIR)/pembina_csb.lef
	@mkdir -p build/handoff && flock build/handoff.lock $(CHECK_MAKE) RELEASE=1.0 build/handoff/pembina_csb.lef
	@$(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(HANDOFF_DIR)/pembina_csb.lef
endif

include tools/edges.mk
include tools/lp_equiv.mk
