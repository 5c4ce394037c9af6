# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_FROM ?= $(LAYOUT_DIR)
HANDOFF_ODB := $(HANDOFF_FROM)/final.odb
HANDOFF_DEF := $(HANDOFF_FROM)/final.def
HANDOFF_GDS := $(HANDOFF_FROM)/final.gds
HANDOFF_CORNERS := ss tt ff
HANDOFF_NAME := $(HANDOFF_DIR)/pembina_csb
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check

.PHONY: handoff handoff-check handoff-bad-input

# The views follow the content of the routed layout, not its date, so that a layout taken from
# another folder, or rebuilt, always remakes them.
HANDOFF_SOURCE := $(HANDOFF_DIR)/source.sha256

$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff: $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v $(HANDOFF_NAME).spef $(HANDOFF_LIBS) \
  $(HANDOFF_NAME).gds $(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc $(HANDOFF_NAME)_pins.csv \
  $(HANDOFF_NAME)_clock.rst handoff-check $(HANDOFF_NAME)_figures.txt
	@cat $(HANDOFF_SOURCE) > $(HANDOFF_DIR)/manifest.sha256
	@sha256sum $(filter-out $(HANDOFF_SOURCE),$(filter $(HANDOFF_DIR)/%,$^)) >> $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: views of $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
	  "from $(HANDOFF_ODB) in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/manifest.sha256"

# Abstract, netlists and parasitics from the routed database
$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v $(HANDOFF_NAME).spef &: \
    $(HANDOFF_SOURCE) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: abstract, netlists and parasitics from $(HANDOFF_ODB)"
	@FINAL_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/views.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/views.log; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_LOGS)/views.log | sed 's/^/handoff:   /'

# Timing views, one session a corner
# The driving cell is taken out of the constraints, because the view would otherwise count it into
# every arc. Only the functional mode gets a view.
$(HANDOFF_DIR)/model_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "handoff: FAIL: a driving cell is left in $@"; exit 1; }

$(HANDOFF_NAME)_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_NAME).spef $(HANDOFF_DIR)/model_func.sdc \
    flow/handoff_model.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: timing view at $*"
	@CORNER=$* FINAL_ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_NAME).spef MODEL_SDC=$(HANDOFF_DIR)/model_func.sdc \
	  LIBERTY=$@ $(PNR_CMD) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }

# The views are timed on a single thread each
$(HANDOFF_LIBS): TOOL_THREADS := 1
$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v $(HANDOFF_NAME).spef: TOOL_THREADS := 2

# Layout, constraints and pin order
$(HANDOFF_NAME).gds: $(HANDOFF_SOURCE)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_NAME)_%.sdc: constraints/pembina_csb_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NAME)_pins.csv: $(HANDOFF_SOURCE) flow/pin_order.py
	@$(PYTHON) flow/pin_order.py --def $(HANDOFF_DEF) --out $@

# Clock report per sink class, made by the project's own check on the same layout
# It reads the parasitics that the sign-off extracted from this layout, since the placement
# estimate reads the tree about 90 ps slow.
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb/parasitics

$(HANDOFF_NAME)_clock.rst: $(HANDOFF_SOURCE)
	@test -f $(HANDOFF_SPEF_DIR)/SS.spef -a -f $(HANDOFF_SPEF_DIR)/FF.spef \
	  || { echo "handoff: no sign-off parasitics in $(HANDOFF_SPEF_DIR); run the sign-off first or give HANDOFF_SPEF_DIR"; exit 1; }
	@$(MAKE) --no-print-directory clock-report CHECK_DEF=$(HANDOFF_DEF) CHECKS_DIR=$(HANDOFF_DIR)/clock \
	  CHECK_SPEF_SLOW=$(HANDOFF_SPEF_DIR)/SS.spef CHECK_SPEF_FAST=$(HANDOFF_SPEF_DIR)/FF.spef
	cp $(HANDOFF_DIR)/clock/clock_report.rst $@

# Read the views back against the block's ports and die
HANDOFF_CHECK_ENV = DEF=$(HANDOFF_DEF) NETLIST=$(HANDOFF_NAME).v LIBERTY_VIEWS="$(HANDOFF_LIBS)" \
  WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v

handoff-check: $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_LIBS) $(HANDOFF_SOURCE) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff: reading the views back"
	@$(HANDOFF_CHECK_ENV) ABSTRACT_LEF=$(HANDOFF_NAME).lef openroad -no_init -no_splash -exit -threads 1 \
	  flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -h '^handoff check' $(HANDOFF_CHECK_DIR)/check.log | sed 's/^/handoff:   /'; \
	  [ $$status -eq 0 ] || { tail -n 20 $(HANDOFF_CHECK_DIR)/check.log; echo "handoff: FAIL: view check, exit $$status"; }; \
	  exit $$status

# Clock-to-output, setup and hold of a few ports, from the three timing views
$(HANDOFF_NAME)_figures.txt: $(HANDOFF_LIBS) flow/handoff_figures.tcl handoff-check
	@echo "handoff: timing the views under a wrapper"
	@HANDOFF_DIR=$(HANDOFF_DIR) WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v REPORT=$@ \
	  sta -no_init -no_splash -exit flow/handoff_figures.tcl > $(HANDOFF_LOGS)/figures.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/figures.log; rm -f $@; exit 1; }
	@grep -q 'handoff figures: wrote' $(HANDOFF_LOGS)/figures.log || { echo "handoff: FAIL: no figures"; exit 1; }

# Run the view check on an abstract with one port taken out, which must fail
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad_input
HANDOFF_BAD_PORT := gth_tvalid

handoff-bad-input: $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_LIBS) $(HANDOFF_SOURCE) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_BAD_DIR)
	@echo "handoff: removing pin $(HANDOFF_BAD_PORT) from a copy of the abstract"
	@sed '/^  PIN $(HANDOFF_BAD_PORT)$$/,/^  END $(HANDOFF_BAD_PORT)$$/d' $(HANDOFF_NAME).lef \
	  > $(HANDOFF_BAD_DIR)/pembina_csb.lef
	@echo "handoff:   $$(grep -c '^  PIN ' $(HANDOFF_NAME).lef) pins before, $$(grep -c '^  PIN ' $(HANDOFF_BAD_DIR)/pembina_csb.lef) after"
	@$(HANDOFF_CHECK_ENV) WRAPPER=$(HANDOFF_BAD_DIR)/wrapper.v ABSTRACT_LEF=$(HANDOFF_BAD_DIR)/pembina_csb.lef \
	  openroad -no_init -no_splash -exit -threads 1 flow/handoff_check.tcl > $(HANDOFF_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep -h '^handoff check' $(HANDOFF_BAD_DIR)/check.log | sed 's/^/handoff:   /'; \
	  if [ $$status -ne 0 ] && grep -q 'has no port $(HANDOFF_BAD_PORT)$$' $(HANDOFF_BAD_DIR)/check.log; then \
	    echo "handoff: the check failed on the missing pin, exit $$status, as it must"; \
	  else echo "handoff: FAIL: the check did not find the missing pin, exit $$status"; exit 1; fi
