# Release 1.1: counters acknowledged by a write, as an ECO on the routed layout of release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_1.patch
ECO_PATCHED := $(ECO_SRC)/patched.sha256

.PHONY: eco-src

# Copy the frozen sources and apply the patch
# The copy is remade when the patch or a frozen source changes in content. Runs of make side by side
# each write the digest of the inputs to a file of their own, and compare and remake under a lock, so
# that none reads a digest half written or a copy half made by another.
eco-src: $(ECO_PATCHED)

$(ECO_PATCHED): $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py) FORCE
	@mkdir -p $(ECO_DIR); exec 9> $(ECO_DIR)/src.lock; flock 9; \
	new=$$(mktemp $(ECO_DIR)/patch_inputs.XXXXXX); \
	sha256sum $(ECO_PATCH) rtl/*.sv tb/*.sv tb/models/*.sv model/*.py > $$new; \
	status=0; \
	if ! cmp -s $$new $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) && \
	  cp $$new $@ && echo "eco: patched sources in $(ECO_SRC)" || status=1; \
	fi; \
	rm -f $$new; exit $$status

# Synthesis and equivalence of the patched sources
include tools/eco.mk

# Layout of release 1.1: the counter ECO on the routed layout of release 1.0, then fill and views
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := $(LAYOUT_DIR)/7_eco.odb
ECO_START_SPEF := $(LAYOUT_DIR)/7_eco.spef
ECO_SDC_FUNC := constraints/grade_1125mhz.sdc constraints/pembina_csb_func.sdc
ECO_INPUTS := flow/eco_counters.tcl $(FLOW_COMMON) $(ECO_START) $(ECO_START_SPEF) $(ECO_SDC_FUNC) $(CLOCK_REPORT)
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) START_DB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) SDC_FUNC="$(ECO_SDC_FUNC)" \
  $(PNR_HOOKS)

.PHONY: eco-layout eco-final eco-picture

$(ECO_START_SPEF): $(ECO_START) ;

$(ECO_LAYOUT)/digests/1_counters.sha256: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/1_counters.odb $(ECO_LAYOUT)/scan_chains.txt &: $(ECO_LAYOUT)/digests/1_counters.sha256
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "layout: 1_counters (flow/eco_counters.tcl on $(ECO_START))"
	@$(ECO_ENV) $(PNR_LAYOUT) flow/eco_counters.tcl > $(ECO_LAYOUT)/logs/1_counters.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/1_counters.log; echo "layout: 1_counters failed, see $(ECO_LAYOUT)/logs/1_counters.log"; exit 1; }
	@grep -h -e '^eco:' -e '^slack ' -e 'GRT-0096' -e 'Number of violations' $(ECO_LAYOUT)/logs/1_counters.log \
	  | sed 's/^/layout:   /' || true

$(ECO_LAYOUT)/digests/2_final.sha256: $(ECO_LAYOUT)/1_counters.odb flow/finish.tcl $(FLOW_COMMON) $(ECO_SDC_FUNC) $(CLOCK_REPORT) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT)/1_counters.odb flow/finish.tcl $(FLOW_COMMON) $(ECO_SDC_FUNC) $(CLOCK_REPORT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/2_final.odb $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v &: $(ECO_LAYOUT)/digests/2_final.sha256
	@echo "layout: 2_final (flow/finish.tcl)"
	@$(ECO_ENV) STAGE=2_final FROM_STAGE=1_counters $(PNR_LAYOUT) flow/finish.tcl > $(ECO_LAYOUT)/logs/2_final.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/2_final.log; echo "layout: 2_final failed, see $(ECO_LAYOUT)/logs/2_final.log"; exit 1; }
	@grep -h -e '^final:' -e '^slack ' -e '^clock' -e '^hold repair' -e '^Design area' $(ECO_LAYOUT)/logs/2_final.log \
	  | sed 's/^/layout:   /' || true

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/2_final.odb flow/stream_gds.py flow/settings.tcl
	@echo "layout: streaming $@"
	@$(PYTHON) flow/stream_gds.py --def $(ECO_LAYOUT)/final.def --settings flow/settings.tcl --out $@ \
	  > $(ECO_LAYOUT)/logs/stream_gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/stream_gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_LAYOUT)/logs/stream_gds.log | sed 's/^/layout:   /'

eco-layout: $(ECO_LAYOUT)/1_counters.odb
eco-final: $(ECO_LAYOUT)/final.gds

# Project checks on the release 1.1 layout, into a folder of their own
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/synth/pembina_csb.v
ECO_SIGNOFF_OUT := build/signoff/pembina_csb_eco
ECO_CHECK_VARS = CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  CHECKS_DIR=$(ECO_DIR)/checks CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
  CHECK_LAYOUT_NETLIST=$(ECO_LAYOUT)/final.v SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIM_VARS = SIM_DESIGN=eco/design.json SIM_TB_DIR=$(ECO_SRC)/tb SIM_DIR=$(ECO_DIR)/bench \
  SATURATION_DIR=$(ECO_DIR)/saturation

.PHONY: eco-checks eco-sims

# The clock report reads the parasitics of the release 1.1 sign-off run, where it left them.
eco-checks:
	@status=0; failed=""; spefs=""; \
	if [ -f $(ECO_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(ECO_SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(ECO_SIGNOFF_OUT)"; \
	fi; \
	for check in clock-report area-report scan-shift floorplan-final worst-paths path-classes; do \
	  echo "eco: $$check on $(ECO_LAYOUT)"; \
	  $(CHECK_MAKE) $$check $(ECO_CHECK_VARS) $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "eco: trunk-rule on $(ECO_LAYOUT)"; \
	$(PYTHON) scripts/trunk_rule.py --def $(ECO_LAYOUT)/final.def || { status=1; failed="$$failed trunk-rule"; }; \
	if [ $$status -eq 0 ]; then echo "eco: every project check passed on $(ECO_LAYOUT)"; \
	else echo "eco: FAILED on $(ECO_LAYOUT):$$failed"; fi; \
	exit $$status

# The four-state power-up run, the lane run and the saturation run on the patched sources
eco-sims: eco-src
	@status=0; failed=""; \
	for check in powerup-xcheck bench-lanes saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check $(ECO_SIM_VARS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco: every simulation passed on the patched sources"; \
	else echo "eco: FAILED:$$failed"; fi; \
	exit $$status

# The abstract of release 1.1 must equal release 1.0's in outline and pins
# make handoff builds release 1.1's views by default and then runs this comparison. Release 1.0's
# abstract is remade first wherever its layout has changed, since a stale copy differs in pins.
# One make at a time remakes it, under a lock, since the hand-offs of 1.1 and 2.0 may run side by side.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

.PHONY: eco-abstract eco-abstract-bad

ifeq ($(RELEASE),1.1)
handoff: eco-abstract

eco-abstract: $(ECO_HANDOFF_DIR)/pembina_csb.lef
	@mkdir -p build/handoff && flock build/handoff.lock $(CHECK_MAKE) RELEASE=1.0 build/handoff/pembina_csb.lef
	@$(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(ECO_HANDOFF_DIR)/pembina_csb.lef
endif

# The comparison fails on a copy of the abstract with one pin moved 2 um along its edge
eco-abstract-bad:
	@mkdir -p $(ECO_DIR)/bad
	@awk '/PIN gth_tvalid/ {pin = 1} pin && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 2); $$5 = sprintf("%.3f", $$5 + 2)} \
	  /END gth_tvalid/ {pin = 0} {print}' $(ECO_HANDOFF_DIR)/pembina_csb.lef > $(ECO_DIR)/bad/moved_pin.lef
	@if $(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(ECO_DIR)/bad/moved_pin.lef; then \
	  echo "eco-abstract-bad: the abstract with a moved pin passed"; exit 1; \
	else echo "eco-abstract-bad: the abstract with a moved pin fails, as it must"; fi

# Picture of the corner that the ECO changed, for the documents
eco-picture: doc/eco_counters.png

doc/eco_counters.png: $(ECO_LAYOUT)/2_final.odb flow/eco_picture.tcl
	@echo "layout: picture $@"
	@DEF=$(ECO_LAYOUT)/final.def IMAGE=$@ AREA="0 0 50 32" RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -no_settings -exit flow/eco_picture.tcl > $(ECO_LAYOUT)/logs/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/eco_picture.log; exit 1; }
	@grep -h '^picture:' $(ECO_LAYOUT)/logs/eco_picture.log | sed 's/^/layout:   /'

# Function checks of release 1.1 for continuous integration: the sign-off's bench, coverage and
# mutants on the patched sources, then the four-state power-up run
ECO_FUNCTION_JOBS ?= 7
ECO_FUNCTION_OUT ?= build/signoff/pembina_csb_eco_function

.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/pembina_csb_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(ECO_FUNCTION_JOBS) --out $(ECO_FUNCTION_OUT)
	$(CHECK_MAKE) -f tools/sim.mk powerup-xcheck $(ECO_SIM_VARS)

# Mutant 13 of the seed 3 draw, on the release 1.1 sources: a counter write that leaves ING_SYMBOLS at
# 0xFFFF on the edge of a symbol event wraps the count to 0. Only a saturated count shows it, which
# the sign-off bench never reaches, so the saturation run on a changed copy must fail.
ECO_MUT13_DIR := $(ECO_DIR)/mutant_seed3_13

.PHONY: eco-saturation-mutant
eco-saturation-mutant: eco-src
	@rm -rf $(ECO_MUT13_DIR) && mkdir -p $(ECO_MUT13_DIR)/rtl && cp $(ECO_SRC)/rtl/*.sv $(ECO_MUT13_DIR)/rtl/
	@sed -i "s/ev_ing_symbol \&\& remaining != 16'hFFFF/ev_ing_symbol \&\& remaining != 16'h7FFF/" \
	    $(ECO_MUT13_DIR)/rtl/csb_status.sv
	@! cmp -s $(ECO_SRC)/rtl/csb_status.sv $(ECO_MUT13_DIR)/rtl/csb_status.sv \
	  || { echo "eco-saturation-mutant: the change did not apply"; exit 1; }
	@python3 -c 'import json; d = json.load(open("eco/design.json")); \
	  d["files"] = [f.replace("$(ECO_SRC)/rtl/", "$(ECO_MUT13_DIR)/rtl/") for f in d["files"]]; \
	  json.dump(d, open("$(ECO_MUT13_DIR)/design.json", "w"), indent=2)'
	@if $(CHECK_MAKE) -f tools/sim.mk saturation SIM_DESIGN=$(ECO_MUT13_DIR)/design.json SIM_TB_DIR=$(ECO_SRC)/tb \
	    SATURATION_DIR=$(ECO_MUT13_DIR)/saturation; then \
	  echo "eco-saturation-mutant: the saturation run passed on mutant 13"; exit 1; fi
	@grep -m 3 "BENCH FAIL" $(ECO_MUT13_DIR)/saturation/saturation.log \
	  || { echo "eco-saturation-mutant: the run failed with no BENCH FAIL line"; exit 1; }
	@echo "eco-saturation-mutant: the saturation run fails on mutant 13, as it must"
