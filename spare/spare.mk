# Release 2.2: spare cells in the 1.2 GHz grade, added to the routed layout of release 2.1

SPARE_BUILD := build/release_2_2
SPARE_LAYOUT := $(SPARE_BUILD)/layout
SPARE_START := $(LP_LAYOUT)/7_eco.odb
SPARE_START_SPEF := $(LP_LAYOUT)/7_eco.spef
SPARE_SDC_FUNC := constraints/grade_1200mhz.sdc constraints/pembina_csb_func.sdc
SPARE_FLOW_COMMON := flow/common.tcl flow/settings.tcl lp/settings.tcl spare/settings.tcl
SPARE_INPUTS := flow/spares.tcl scripts/spare_plan.py $(SPARE_FLOW_COMMON) $(SPARE_START) $(SPARE_START_SPEF) \
  $(SPARE_SDC_FUNC) $(CLOCK_REPORT)
SPARE_ENV = LAYOUT_DIR=$(SPARE_LAYOUT) START_DB=$(SPARE_START) START_SPEF=$(SPARE_START_SPEF) \
  SDC_FUNC="$(SPARE_SDC_FUNC)" GRADE_SETTINGS=lp/settings.tcl SPARE_SETTINGS=spare/settings.tcl $(PNR_HOOKS)
SPARE_SIGNOFF_OUT := build/signoff/pembina_csb_1200mhz_spare

.PHONY: spare-layout spare-final spare-views

# Release 2.1 is laid out first by its own make, and this one then reads its routed database
spare-layout: lp-final
	@$(CHECK_MAKE) $(SPARE_LAYOUT)/1_spares.odb
spare-final: lp-final
	@$(CHECK_MAKE) spare-views

spare-views: $(SPARE_LAYOUT)/final.gds

$(SPARE_LAYOUT)/digests/1_spares.sha256: $(SPARE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The spares stay out of the chains, so the chain file of release 2.1 holds
$(SPARE_LAYOUT)/1_spares.odb $(SPARE_LAYOUT)/scan_chains.txt &: $(SPARE_LAYOUT)/digests/1_spares.sha256
	@mkdir -p $(SPARE_LAYOUT)/logs
	@echo "layout: 1_spares (flow/spares.tcl on $(SPARE_START))"
	@$(SPARE_ENV) $(PNR_LAYOUT) flow/spares.tcl > $(SPARE_LAYOUT)/logs/1_spares.log 2>&1 \
	  || { tail -n 20 $(SPARE_LAYOUT)/logs/1_spares.log; echo "layout: 1_spares failed, see $(SPARE_LAYOUT)/logs/1_spares.log"; exit 1; }
	@cp $(LP_LAYOUT)/scan_chains.txt $(SPARE_LAYOUT)/scan_chains.txt
	@grep -h -e '^spares:' -e '^spare plan:' -e '^slack ' -e 'GRT-0096' -e 'Number of violations' \
	  $(SPARE_LAYOUT)/logs/1_spares.log | grep -v ' leaf ' | sed 's/^/layout:   /' || true

$(SPARE_LAYOUT)/digests/2_final.sha256: $(SPARE_LAYOUT)/1_spares.odb flow/finish.tcl $(SPARE_FLOW_COMMON) $(SPARE_SDC_FUNC) \
    $(CLOCK_REPORT) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARE_LAYOUT)/1_spares.odb flow/finish.tcl $(SPARE_FLOW_COMMON) $(SPARE_SDC_FUNC) $(CLOCK_REPORT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_LAYOUT)/2_final.odb $(SPARE_LAYOUT)/final.odb $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v &: \
    $(SPARE_LAYOUT)/digests/2_final.sha256
	@echo "layout: 2_final (flow/finish.tcl)"
	@$(SPARE_ENV) STAGE=2_final FROM_STAGE=1_spares $(PNR_LAYOUT) flow/finish.tcl > $(SPARE_LAYOUT)/logs/2_final.log 2>&1 \
	  || { tail -n 20 $(SPARE_LAYOUT)/logs/2_final.log; echo "layout: 2_final failed, see $(SPARE_LAYOUT)/logs/2_final.log"; exit 1; }
	@grep -h -e '^final:' -e '^slack ' -e '^clock' -e '^hold repair' -e '^Design area' $(SPARE_LAYOUT)/logs/2_final.log \
	  | sed 's/^/layout:   /' || true

$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/2_final.odb flow/stream_gds.py flow/settings.tcl
	@echo "layout: streaming $@"
	@$(PYTHON) flow/stream_gds.py --def $(SPARE_LAYOUT)/final.def --settings flow/settings.tcl --out $@ \
	  > $(SPARE_LAYOUT)/logs/stream_gds.log 2>&1 || { tail -n 20 $(SPARE_LAYOUT)/logs/stream_gds.log; exit 1; }
	@grep -h '^gds:' $(SPARE_LAYOUT)/logs/stream_gds.log | sed 's/^/layout:   /'

# Pictures of the routed layout and of the spare clusters
.PHONY: spare-picture
spare-picture: doc/layout_2_2.png doc/spares_2_2.png

doc/layout_2_2.png: $(SPARE_LAYOUT)/2_final.odb flow/picture.tcl
	@echo "layout: picture $@"
	@DEF=$(SPARE_LAYOUT)/final.def IMAGE=$@ RESOLUTION=0.7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/picture.tcl > $(SPARE_LAYOUT)/logs/doc_picture.log 2>&1 || { tail -n 20 $(SPARE_LAYOUT)/logs/doc_picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }

doc/spares_2_2.png: $(SPARE_LAYOUT)/2_final.odb flow/spare_picture.tcl
	@echo "layout: picture $@"
	@DEF=$(SPARE_LAYOUT)/final.def IMAGE=$@ RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -no_settings -exit flow/spare_picture.tcl > $(SPARE_LAYOUT)/logs/spare_picture.log 2>&1 \
	  || { tail -n 20 $(SPARE_LAYOUT)/logs/spare_picture.log; exit 1; }
	@grep -h '^picture:' $(SPARE_LAYOUT)/logs/spare_picture.log | sed 's/^/layout:   /'
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }

include spare/checks.mk

# The routed layout keeps release 1.0's pins, as the committed pin file gives them
.PHONY: spare-pins-check spare-checks spare-sims spare-edges
spare-pins-check: spare-final
	$(PYTHON) scripts/pin_placement.py --def $(SPARE_LAYOUT)/final.def --out $(GRADE2_PINS) --check

# Project checks on the release 2.2 layout, as on release 2.1's
# The clock report reads the parasitics of the release's sign-off run, where it left them.
SPARE_CHECK_VARS = CHECK_DEF=$(SPARE_LAYOUT)/final.def CHECK_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt \
  CHECKS_DIR=$(SPARE_BUILD)/checks CHECK_SYNTH_NETLIST=$(LP_BUILD)/synth/pembina_csb.v \
  CHECK_LAYOUT_NETLIST=$(SPARE_LAYOUT)/final.v SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) PATH_CLASSES="$(LP_PATH_CLASSES)"

spare-checks:
	@status=0; failed=""; spefs=""; \
	if [ -f $(SPARE_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(SPARE_SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(SPARE_SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(SPARE_SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(SPARE_SIGNOFF_OUT)"; \
	fi; \
	for check in clock-report area-report scan-shift floorplan-final worst-paths path-classes; do \
	  echo "spare: $$check on $(SPARE_LAYOUT)"; \
	  $(LP_MAKE) $$check $(SPARE_CHECK_VARS) $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "spare: trunk-rule on $(SPARE_LAYOUT)"; \
	$(PYTHON) scripts/trunk_rule.py --def $(SPARE_LAYOUT)/final.def || { status=1; failed="$$failed trunk-rule"; }; \
	for check in spare-report spare-report-bad floorplan-bad-chain; do \
	  echo "spare: $$check on $(SPARE_LAYOUT)"; \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare: every project check passed on $(SPARE_LAYOUT)"; \
	else echo "spare: FAILED on $(SPARE_LAYOUT):$$failed"; fi; \
	exit $$status

# Release 2.2 keeps release 2.1's RTL, so its power-up, saturation and edge count runs take the
# release 2.1 sources into folders of their own
SPARE_SIM_VARS = SIM_DESIGN=lp/design.json SIM_TB_DIR=$(LP_SRC)/tb SIM_DIR=$(SPARE_BUILD)/bench \
  SATURATION_DIR=$(SPARE_BUILD)/saturation SIM_PERIOD_NS=0.833

spare-sims: lp-src
	@status=0; failed=""; \
	for check in powerup-xcheck saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check $(SPARE_SIM_VARS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "spare: every simulation passed, the power-up and saturation runs at 0.833 ns"; \
	else echo "spare: FAILED:$$failed"; fi; \
	exit $$status

spare-edges: lp-src
	@$(CHECK_MAKE) lp-edges EDGES_DIR=$(SPARE_BUILD)/edges

# Hand-off of release 2.2: the views of release 2.1 and the spare map
# The abstract must equal release 1.0's in outline and pins. Release 1.0's abstract is remade first
# wherever its layout has changed, under a lock, since the hand-offs of several releases may run side
# by side.
ifeq ($(RELEASE),2.2)
.PHONY: spare-abstract
handoff: spare-abstract $(HANDOFF_DIR)/pembina_csb_spares.txt

spare-abstract: $(HANDOFF_DIR)/pembina_csb.lef
	@mkdir -p build/handoff && flock build/handoff.lock $(CHECK_MAKE) RELEASE=1.0 build/handoff/pembina_csb.lef
	@$(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(HANDOFF_DIR)/pembina_csb.lef

$(HANDOFF_DIR)/pembina_csb_spares.txt: $(HANDOFF_SOURCE) scripts/spare_report.py flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: spare map from $(HANDOFF_DEF)"
	@$(PYTHON) scripts/spare_report.py --def $(HANDOFF_DEF) --settings flow/settings.tcl --map $@ \
	  > $(HANDOFF_LOGS)/spare_map.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/spare_map.log; rm -f $@; exit 1; }
	@grep -h -e '^spare report: [0-9]* clusters' -e '^spare report: wrote' $(HANDOFF_LOGS)/spare_map.log | sed 's/^/handoff:   /'
endif
