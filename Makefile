# Pembina-CSB build

.DEFAULT_GOAL := place

# Speed grade: 1125mhz for releases 1.0 and 1.1, 1200mhz for release 2.0. The grade's clk_core period
# is the only input of the constraints that differs. A grade other than the first builds from the
# release 1.1 sources into a folder of its own, with its own settings (grade/grade.mk).
GRADE ?= 1125mhz
GRADE_SDC := constraints/grade_$(GRADE).sdc
ifneq ($(GRADE),1125mhz)
include grade/grade.mk
endif
LAYOUT_DIR ?= build/layout

include tools/tools.mk

SHELL := /bin/bash

LAYOUT_DIR ?= build/layout
DIGEST_DIR := $(LAYOUT_DIR)/digests
SDC_FUNC := $(GRADE_SDC) constraints/pembina_csb_func.sdc
SDC_SHIFT := constraints/pembina_csb_shift.sdc
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)
GRADE_SETTINGS ?=
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC="$(SDC_FUNC)" GRADE_SETTINGS=$(GRADE_SETTINGS) \
  $(PNR_HOOKS) $(STAGE_ENV)

.PHONY: floorplan place place-reports picture check-floorplan ci-flow clean-layout cts groute route final eco \
  final-picture congestion-map trunk-rule worst-paths FORCE
FORCE:

# A stage reruns only when the content of its inputs changes. Its digest file is rewritten, and so
# made newer than the stage's database, only when a checksum differs.
define stage
$(DIGEST_DIR)/$(1).sha256: $(2) $(FLOW_COMMON) $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(FLOW_COMMON) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb $(4) &: $(DIGEST_DIR)/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1) ($(2))"
	@$$(LAYOUT_ENV) $(PNR_LAYOUT) $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/logs/$(1).log"; exit 1; }
	@grep -h -e '^netlist:' -e '^die ' -e '^central band' -e '^scan ' -e '^worst slack' -e '^tns' \
	  -e '^Design area' -e '^clock' -e '^slack ' -e '^hold repair' -e '^eco:' -e '^final:' \
	  -e 'GRT-0096' -e 'Number of violations' $(LAYOUT_DIR)/logs/$(1).log | sed 's/^/layout:   /' || true
endef

# Floorplan, pins, power grid and scan flops
$(eval $(call stage,1_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage,1_2_pins,flow/pins.tcl,$(LAYOUT_DIR)/1_1_floorplan.odb $(GRADE_PIN_PLACEMENT)))
$(eval $(call stage,1_3_power_grid,flow/power_grid.tcl,$(LAYOUT_DIR)/1_2_pins.odb))
$(eval $(call stage,1_floorplan,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_3_power_grid.odb,$(LAYOUT_DIR)/1_floorplan.def))

# Global placement, scan stitching, repair and detailed placement
$(eval $(call stage,2_1_global_place,flow/global_place.tcl,$(LAYOUT_DIR)/1_floorplan.odb $(SDC_FUNC)))
# Release 2.3 is no placement of its own: its chain list and GDS come from its metal-only stage
ifneq ($(RELEASE),2.3)
$(eval $(call stage,2_2_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/2_1_global_place.odb,$(LAYOUT_DIR)/scan_chains.txt))
endif
$(eval $(call stage,2_place,flow/detail_place.tcl,$(LAYOUT_DIR)/2_2_scan_stitch.odb $(SDC_FUNC),$(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v))

# Clock tree, and timing repair behind it at SS and FF
CLOCK_REPORT := flow/clock_report.tcl
$(eval $(call stage,3_1_clock_tree,flow/cts.tcl,$(LAYOUT_DIR)/2_place.odb $(SDC_FUNC) $(CLOCK_REPORT)))
$(eval $(call stage,3_cts,flow/clock_repair.tcl,$(LAYOUT_DIR)/3_1_clock_tree.odb $(SDC_FUNC) $(CLOCK_REPORT)))

# Global routing with repair, then detailed routing
$(eval $(call stage,4_groute,flow/global_route.tcl,$(LAYOUT_DIR)/3_cts.odb $(SDC_FUNC) $(CLOCK_REPORT)))
$(eval $(call stage,5_route,flow/route.tcl,$(LAYOUT_DIR)/4_groute.odb))

# Fill, checks and the final views, first from the route and again after the timing ECO
$(LAYOUT_DIR)/6_final.odb: private STAGE_ENV = STAGE=6_final FROM_STAGE=5_route
$(eval $(call stage,6_final,flow/finish.tcl,$(LAYOUT_DIR)/5_route.odb $(SDC_FUNC) $(CLOCK_REPORT),$(LAYOUT_DIR)/6_final.def))
$(eval $(call stage,7_1_eco,flow/eco.tcl,$(LAYOUT_DIR)/6_final.odb $(SDC_FUNC) $(CLOCK_REPORT)))
$(LAYOUT_DIR)/7_eco.odb: private STAGE_ENV = STAGE=7_eco FROM_STAGE=7_1_eco
$(eval $(call stage,7_eco,flow/finish.tcl,$(LAYOUT_DIR)/7_1_eco.odb $(SDC_FUNC) $(CLOCK_REPORT),$(LAYOUT_DIR)/7_eco.def))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/2_place.odb place-reports picture check-floorplan

# Slack in both modes, utilization and congestion of the placed design
PLACE_REPORTS := $(LAYOUT_DIR)/reports/2_place_func.rpt $(LAYOUT_DIR)/reports/2_place_shift.rpt

# Release 1.0 has no counter write paths, which release 1.1 added.
PATH_CLASSES ?= descriptor_input funnel_shift index_to_address index_to_guard

$(LAYOUT_DIR)/reports/2_place_%.rpt: $(LAYOUT_DIR)/2_place.odb flow/report_place.tcl constraints/pembina_csb_%.sdc $(GRADE_SDC) \
    scripts/path_classes.tcl
	@echo "layout: placement report, $* mode"
	@LAYOUT_DIR=$(LAYOUT_DIR) MODE=$* SDC="$(SDC_$*)" GRADE_SETTINGS=$(GRADE_SETTINGS) PATH_CLASSES="$(PATH_CLASSES)" \
	  $(PNR_LAYOUT) flow/report_place.tcl \
	  > $(LAYOUT_DIR)/logs/report_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/report_$*.log; exit 1; }
	@grep -h -e '^place' -e '^path classes' -e '^Design area' -e '^Layer  ' -e '^Total  ' $(LAYOUT_DIR)/logs/report_$*.log \
	  | sed 's/^/layout:   /'

place-reports: $(PLACE_REPORTS)

# Picture of the placed design
picture: $(LAYOUT_DIR)/2_place.png

$(LAYOUT_DIR)/2_place.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	@echo "layout: picture $@"
	@DEF=$< IMAGE=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/2_place.def --settings flow/settings.tcl $(GRADE_SETTINGS) \
	  --chains $(LAYOUT_DIR)/scan_chains.txt --netlist $(SYNTH_NETLIST)

# Continuous integration: the flow through placement, held to the router's own checks in both modes
ci-flow: $(LAYOUT_DIR)/2_place.odb check-floorplan
	@for mode in func shift; do \
	  echo "layout: checking the $$mode constraints on the placed design"; \
	  LAYOUT_DIR=$(LAYOUT_DIR) STAGE=2_place MODE=$$mode SDC="$$(test $$mode = func && echo '$(SDC_func)' || echo '$(SDC_shift)')" \
	    GRADE_SETTINGS=$(GRADE_SETTINGS) \
	    $(PNR_LAYOUT_STRICT) $(LAYOUT_DIR)/reports/check_$$mode.json flow/check_flow.tcl \
	    > $(LAYOUT_DIR)/logs/check_$$mode.log 2>&1 \
	    || { grep -v -e '^read ' -e '^\[INFO' $(LAYOUT_DIR)/logs/check_$$mode.log | tail -n 30; exit 1; }; \
	  grep -h '^check:' $(LAYOUT_DIR)/logs/check_$$mode.log | sed 's/^/layout:   /'; \
	done

cts: $(LAYOUT_DIR)/3_cts.odb
groute: $(LAYOUT_DIR)/4_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb

final: eco $(LAYOUT_DIR)/final.gds final-picture

# Stream the final DEF out with the cells' layouts
ifneq ($(RELEASE),2.3)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/7_eco.odb flow/stream_gds.py flow/settings.tcl
	@echo "layout: streaming $@"
	@$(PYTHON) flow/stream_gds.py --def $(LAYOUT_DIR)/final.def --settings flow/settings.tcl --out $@ \
	  > $(LAYOUT_DIR)/logs/stream_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/stream_gds.log; exit 1; }
	@grep -h '^gds:' $(LAYOUT_DIR)/logs/stream_gds.log | sed 's/^/layout:   /'
endif

# Pictures of the routed design, full size and small for the README, and its floorplan
DOC_LAYOUT_PICTURE ?= doc/layout.png
DOC_FLOORPLAN_PICTURE ?= doc/floorplan.png
final-picture: $(LAYOUT_DIR)/final.png $(DOC_LAYOUT_PICTURE) $(DOC_FLOORPLAN_PICTURE)

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/7_eco.odb flow/picture.tcl
	@echo "layout: picture $@"
	@DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }

$(DOC_LAYOUT_PICTURE): $(LAYOUT_DIR)/7_eco.odb flow/picture.tcl
	@echo "layout: picture $@"
	@DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ RESOLUTION=0.7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/logs/doc_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/doc_picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }

$(DOC_FLOORPLAN_PICTURE): $(LAYOUT_DIR)/7_eco.odb flow/floorplan_picture.tcl
	@echo "layout: picture $@"
	@DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -no_settings \
	  -exit flow/floorplan_picture.tcl > $(LAYOUT_DIR)/logs/floorplan_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/floorplan_picture.log; exit 1; }
	@grep -h '^picture:' $(LAYOUT_DIR)/logs/floorplan_picture.log | sed 's/^/layout:   /'
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }

# Map of the global route's overflow, and the trunk's rule in the routed layout
congestion-map: $(LAYOUT_DIR)/reports/4_groute_congestion.png

$(LAYOUT_DIR)/reports/4_groute_congestion.png: $(LAYOUT_DIR)/4_groute.odb scripts/congestion_map.py
	@$(PYTHON) scripts/congestion_map.py --def $(LAYOUT_DIR)/3_cts.def \
	  --report $(LAYOUT_DIR)/reports/4_groute_congestion.rpt --out $@

trunk-rule: $(LAYOUT_DIR)/7_eco.odb
	@$(PYTHON) scripts/trunk_rule.py --def $(LAYOUT_DIR)/final.def

# Worst paths of the sign-off run, and the hold margins at the memories
CHECK_LAYOUT_NETLIST ?= $(LAYOUT_DIR)/final.v

worst-paths:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/worst_paths.py --run $(SIGNOFF_OUT) > $(CHECKS_DIR)/worst_paths.txt; status=$$?; \
	  grep '^worst paths' $(CHECKS_DIR)/worst_paths.txt; exit $$status
	@SIGNOFF_RUN=$(SIGNOFF_OUT) PATH_COUNT=20 openroad -no_init -no_splash -exit -threads 2 \
	  scripts/memory_hold.tcl > $(CHECKS_DIR)/memory_hold.txt 2>&1; status=$$?; \
	  grep '^memory hold' $(CHECKS_DIR)/memory_hold.txt; exit $$status

clean-layout:
	rm -rf $(LAYOUT_DIR)

include scripts/checks.mk
# Hand-off views of release 2.0 (the 1.2 GHz grade), from its layout and sign-off run. Release 2.3's
# are built with RELEASE=2.3, into build/release_2_3/handoff, release 2.2's with RELEASE=2.2, into
# build/release_2_2/handoff, release 2.1's with RELEASE=2.1, into
# build/release_2_1/handoff, release 1.1's with RELEASE=1.1, into build/eco/handoff, and release 1.0's
# with RELEASE=1.0, into build/handoff.
RELEASE ?= 2.0
ifeq ($(RELEASE),1.1)
HANDOFF_FROM ?= build/eco/layout
HANDOFF_DIR ?= build/eco/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb_eco/parasitics
HANDOFF_GRADE_SDC := constraints/grade_1125mhz.sdc
endif
ifeq ($(RELEASE),1.0)
HANDOFF_GRADE_SDC := constraints/grade_1125mhz.sdc
endif
ifeq ($(RELEASE),2.1)
HANDOFF_FROM ?= build/release_2_1/layout
HANDOFF_DIR ?= build/release_2_1/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb_1200mhz_lp/parasitics
HANDOFF_GRADE_SDC := constraints/grade_1200mhz.sdc
endif
ifeq ($(RELEASE),2.2)
HANDOFF_FROM ?= build/release_2_2/layout
HANDOFF_DIR ?= build/release_2_2/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb_1200mhz_spare/parasitics
HANDOFF_GRADE_SDC := constraints/grade_1200mhz.sdc
endif
ifeq ($(RELEASE),2.3)
HANDOFF_FROM ?= build/release_2_3/layout
HANDOFF_DIR ?= build/release_2_3/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb_1200mhz_metal/parasitics
HANDOFF_GRADE_SDC := constraints/grade_1200mhz.sdc
endif
ifeq ($(RELEASE),2.0)
HANDOFF_FROM ?= build/grade_1200mhz/layout
HANDOFF_DIR ?= build/grade_1200mhz/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb_1200mhz/parasitics
HANDOFF_GRADE_SDC := constraints/grade_1200mhz.sdc
endif
include flow/handoff.mk
include tools/sim.mk
include formal/model.mk
include eco/eco.mk
include grade/rules.mk
include lp/lp.mk
include spare/spare.mk
include metal/metal.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
include tools/grade.mk
include tools/proofs.mk
