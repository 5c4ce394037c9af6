# Hand-off views

# Folders, each of which can be given on the command line
HANDOFF_FROM ?= $(LAYOUT_DIR)
HANDOFF_DIR ?= build/handoff
HANDOFF_SPEF_DIR ?= build/signoff/pembina_csb/parasitics
HANDOFF_SIGNOFF_DIR ?= $(patsubst %/,%,$(dir $(HANDOFF_SPEF_DIR)))
HANDOFF_LOGS ?= $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_CLOCK_DIR ?= $(HANDOFF_DIR)/clock
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)/sdc
HANDOFF_CELL_DIR ?= $(HANDOFF_DIR)/cells
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)/bad_input

HANDOFF_ODB := $(HANDOFF_FROM)/final.odb
HANDOFF_DEF := $(HANDOFF_FROM)/final.def
HANDOFF_GDS := $(HANDOFF_FROM)/final.gds
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_NAME := $(HANDOFF_DIR)/pembina_csb
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(mode)_$(corner)_handoff.txt))
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# Committed constraints of each mode; the functional mode starts with the speed grade's period
HANDOFF_GRADE_SDC ?= $(GRADE_SDC)
HANDOFF_SDC_func := $(HANDOFF_GRADE_SDC) constraints/pembina_csb_func.sdc
HANDOFF_SDC_shift := constraints/pembina_csb_shift.sdc

.PHONY: handoff handoff-check handoff-bad-input handoff-moved-pin handoff-bad-gds

# The views follow the content of the routed layout, not its date, so that a layout taken from
# another folder, or rebuilt, always remakes them.
HANDOFF_SOURCE := $(HANDOFF_DIR)/source.sha256

# Each make writes the digest into a temporary file of its own and moves it into place only where it
# changed, so that two runs that read the same layout side by side never share a half-written file.
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi \
	  || { rm -f $$new; echo "handoff: FAIL: could not digest the layout in $(HANDOFF_FROM)"; exit 1; }

handoff: $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v $(HANDOFF_NAME).spef $(HANDOFF_LIBS) \
  $(HANDOFF_NAME).gds $(HANDOFF_SDCS) $(HANDOFF_SDC_CHECKS) $(HANDOFF_NAME)_pins.csv \
  $(HANDOFF_NAME)_clock.rst handoff-check $(HANDOFF_NAME)_figures.txt
	@cat $(HANDOFF_SOURCE) > $(HANDOFF_DIR)/manifest.sha256
	@sha256sum $(filter-out $(HANDOFF_SOURCE) $(HANDOFF_SDC_CHECKS),$(filter $(HANDOFF_DIR)/%,$^)) \
	  >> $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: views of $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
	  "from $(HANDOFF_ODB) in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/manifest.sha256"

# Abstract and netlists from the routed database
$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v &: $(HANDOFF_SOURCE) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: abstract and netlists from $(HANDOFF_ODB)"
	@FINAL_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_CMD) flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/views.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/views.log; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_LOGS)/views.log | sed 's/^/handoff:   /'

# Parasitics, from the sign-off extraction of the same layout
# The platform's rules alone give the vias no resistance and read the clock tree far too fast, so
# the views take the sign-off's SPEF, once its run is shown to have read this layout's DEF. The
# platform has one set of rules, so the three corners' files must be the same.
$(HANDOFF_NAME).spef: $(HANDOFF_SOURCE)
	@echo "handoff: parasitics from $(HANDOFF_SPEF_DIR)"
	@test -f $(HANDOFF_SIGNOFF_DIR)/report.json \
	  || { echo "handoff: FAIL: no sign-off report in $(HANDOFF_SIGNOFF_DIR); run the sign-off or give HANDOFF_SPEF_DIR"; exit 1; }
	@grep -q "$$(sha256sum $(HANDOFF_DEF) | cut -d' ' -f1)" $(HANDOFF_SIGNOFF_DIR)/report.json \
	  || { echo "handoff: FAIL: the sign-off run in $(HANDOFF_SIGNOFF_DIR) did not read $(HANDOFF_DEF)"; exit 1; }
	@cmp -s $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/TT.spef && cmp -s $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/FF.spef \
	  || { echo "handoff: FAIL: the corners' SPEF files in $(HANDOFF_SPEF_DIR) differ"; exit 1; }
	@cp $(HANDOFF_SPEF_DIR)/SS.spef $@
	@echo "handoff:   the sign-off run read $(HANDOFF_DEF), one SPEF serves SS, TT and FF"

# Clock gate views without the state condition on the clock arc, for the constraint sessions
HANDOFF_PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_GATE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(HANDOFF_CELL_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_CELL_DIR)/%.lib: $(HANDOFF_PLATFORM_LIBS)/%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational_(rise|fall);/ { arc = 1; print; next } \
	  arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { arc = 0; next } { arc = 0; print }' $< > $@
	@test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq 10 \
	  || { echo "handoff: FAIL: expected 10 clock gate conditions in $<"; rm -f $@; exit 1; }

# Timing views, one session a corner
# The driving cell is taken out of the constraints, because the view would otherwise count it into
# every arc. Only the functional mode gets a view.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_func_$(corner).sdc)

$(HANDOFF_DIR)/model_func_%.sdc: $(HANDOFF_NAME)_func_%.sdc
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { echo "handoff: FAIL: a driving cell is left in $@"; exit 1; }

$(HANDOFF_NAME)_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_NAME).spef $(HANDOFF_DIR)/model_func_%.sdc \
    flow/handoff_model.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: timing view at $*"
	@CORNER=$* FINAL_ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_NAME).spef MODEL_SDC=$(HANDOFF_DIR)/model_func_$*.sdc \
	  LIBERTY=$@ $(PNR_CMD) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }

# Every session runs on one thread, so that make -j3 uses three
$(HANDOFF_LIBS) $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v: TOOL_THREADS := 1

# Constraints of each mode and corner, with the clock latency resolved on this layout
# The committed constraints take the latency from the sign-off's helper while they are read. Each
# copy holds the numbers that the helper found, and must give every port the same slack.
define handoff_constraints
$(HANDOFF_NAME)_$(1)_$(2).sdc $(HANDOFF_SDC_DIR)/$(1)_$(2)_committed.txt &: $(HANDOFF_SOURCE) $(HANDOFF_NAME).spef \
    $(HANDOFF_SDC_$(1)) $(HANDOFF_GATE_LIBS) flow/handoff_sdc.tcl flow/handoff_timing.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_SDC_DIR)
	@echo "handoff: constraints of mode $(1) at $(2)"
	@DEF=$(HANDOFF_DEF) CORNER=$(2) SDC="$(HANDOFF_SDC_$(1))" SPEF=$(HANDOFF_NAME).spef \
	  CELL_COPIES=$(HANDOFF_CELL_DIR) OUT_SDC=$(HANDOFF_NAME)_$(1)_$(2).sdc \
	  SLACKS=$(HANDOFF_SDC_DIR)/$(1)_$(2)_committed.txt $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_SDC_DIR)/$(1)_$(2).log; exit 1; }
	@grep -h '^handoff sdc: clk' $(HANDOFF_SDC_DIR)/$(1)_$(2).log | sed 's/^/handoff:   /'

$(HANDOFF_SDC_DIR)/$(1)_$(2)_handoff.txt: $(HANDOFF_NAME)_$(1)_$(2).sdc $(HANDOFF_SDC_DIR)/$(1)_$(2)_committed.txt \
    flow/handoff_sdc_check.tcl
	@echo "handoff: port slacks of mode $(1) at $(2), hand-off copy against committed"
	@DEF=$(HANDOFF_DEF) CORNER=$(2) HANDOFF_SDC=$(HANDOFF_NAME)_$(1)_$(2).sdc SPEF=$(HANDOFF_NAME).spef \
	  CELL_COPIES=$(HANDOFF_CELL_DIR) COMMITTED_SLACKS=$(HANDOFF_SDC_DIR)/$(1)_$(2)_committed.txt SLACKS=$$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_DIR)/$(1)_$(2)_check.log 2>&1; status=$$$$?; \
	  grep -h '^handoff sdc check' $(HANDOFF_SDC_DIR)/$(1)_$(2)_check.log | tail -n 12 | sed 's/^/handoff:   /'; \
	  [ $$$$status -eq 0 ] || { tail -n 5 $(HANDOFF_SDC_DIR)/$(1)_$(2)_check.log; \
	    echo "handoff: FAIL: mode $(1) at $(2), exit $$$$status"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(mode),$(corner)))))

# Layout and pin order
$(HANDOFF_NAME).gds: $(HANDOFF_SOURCE)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_NAME)_pins.csv: $(HANDOFF_SOURCE) flow/pin_order.py
	@$(PYTHON) flow/pin_order.py --def $(HANDOFF_DEF) --out $@

# Clock report per sink class, compared with the sign-off run of the same layout
$(HANDOFF_NAME)_clock.rst: $(HANDOFF_SOURCE) $(HANDOFF_NAME).spef scripts/clock_report.py scripts/clock_report.tcl
	@mkdir -p $(HANDOFF_CLOCK_DIR)
	@$(PYTHON) scripts/clock_report.py --def $(HANDOFF_DEF) --work $(HANDOFF_CLOCK_DIR) \
	  --report $(HANDOFF_CLOCK_DIR)/clock_report.rst --sdc $(HANDOFF_SDC_func) \
	  --spef-slow $(HANDOFF_NAME).spef --spef-fast $(HANDOFF_NAME).spef \
	  --signoff $(HANDOFF_SIGNOFF_DIR) --jobs 1
	@cp $(HANDOFF_CLOCK_DIR)/clock_report.rst $@

# Read the views back against the block's ports, die and GDS
HANDOFF_CHECK_ENV = DEF=$(HANDOFF_DEF) GDS=$(HANDOFF_NAME).gds NETLIST=$(HANDOFF_NAME).v LIBERTY_VIEWS="$(HANDOFF_LIBS)" \
  PYTHON=$(PYTHON)
HANDOFF_CHECK_INPUTS := $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME).gds $(HANDOFF_LIBS) $(HANDOFF_SOURCE) \
  flow/handoff_check.tcl \
  flow/handoff_gds_pins.py

handoff-check: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "handoff: reading the views back"
	@$(HANDOFF_CHECK_ENV) ABSTRACT_LEF=$(HANDOFF_NAME).lef WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v \
	  GDS_PINS=$(HANDOFF_CHECK_DIR)/gds_pins.txt $(HANDOFF_OPENROAD) flow/handoff_check.tcl \
	  > $(HANDOFF_CHECK_DIR)/check.log 2>&1; status=$$?; \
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

# Run the view check on bad copies of the abstract, which must fail
# One copy lacks a pin, and in the other a pin is moved 2 um along its edge.
HANDOFF_BAD_PORT := gth_tvalid
HANDOFF_MOVED_PORT := gth_tvalid
HANDOFF_MOVE_UM := 2

handoff_bad_check = $(HANDOFF_CHECK_ENV) $(4) ABSTRACT_LEF=$(1)/pembina_csb.lef WRAPPER=$(1)/wrapper.v \
  GDS_PINS=$(1)/gds_pins.txt $(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(1)/check.log 2>&1; \
  status=$$?; grep -h '^handoff check' $(1)/check.log | sed 's/^/handoff:   /'; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(1)/check.log; then \
    echo "handoff: the check failed on the $(3), exit $$status, as it must"; \
  else echo "handoff: FAIL: the check did not find the $(3), exit $$status"; exit 1; fi

handoff-bad-input: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_BAD_DIR)/missing
	@echo "handoff: removing pin $(HANDOFF_BAD_PORT) from a copy of the abstract"
	@sed '/^  PIN $(HANDOFF_BAD_PORT)$$/,/^  END $(HANDOFF_BAD_PORT)$$/d' $(HANDOFF_NAME).lef \
	  > $(HANDOFF_BAD_DIR)/missing/pembina_csb.lef
	@echo "handoff:   $$(grep -c '^  PIN ' $(HANDOFF_NAME).lef) pins before, $$(grep -c '^  PIN ' $(HANDOFF_BAD_DIR)/missing/pembina_csb.lef) after"
	@$(call handoff_bad_check,$(HANDOFF_BAD_DIR)/missing,has no port $(HANDOFF_BAD_PORT)$$,missing pin)

handoff-moved-pin: $(HANDOFF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_BAD_DIR)/moved
	@echo "handoff: moving pin $(HANDOFF_MOVED_PORT) by $(HANDOFF_MOVE_UM) um in y in a copy of the abstract"
	@awk -v pin=$(HANDOFF_MOVED_PORT) -v step=$(HANDOFF_MOVE_UM) \
	  '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	   inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + step); $$5 = sprintf("%.3f", $$5 + step); $$0 = "        " $$0 } \
	   $$1 == "END" && $$2 == pin { inside = 0 } { print }' $(HANDOFF_NAME).lef > $(HANDOFF_BAD_DIR)/moved/pembina_csb.lef
	@diff $(HANDOFF_NAME).lef $(HANDOFF_BAD_DIR)/moved/pembina_csb.lef | grep '^[<>]' | sed 's/^/handoff:   /'; \
	  [ $$(diff $(HANDOFF_NAME).lef $(HANDOFF_BAD_DIR)/moved/pembina_csb.lef | grep -c '^>') -eq 1 ] \
	  || { echo "handoff: FAIL: the copy does not move exactly one shape"; exit 1; }
	@$(call handoff_bad_check,$(HANDOFF_BAD_DIR)/moved,LEF .* pin $(HANDOFF_MOVED_PORT) lies at,moved pin)

# Run the view check on bad copies of the GDS, which must fail
# One copy has the outline's top edge 1 um low, and in the other a pin and its label are moved 2 um.
HANDOFF_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

handoff-bad-gds: $(HANDOFF_CHECK_INPUTS) flow/handoff_bad_gds.py
	@mkdir -p $(HANDOFF_BAD_DIR)/gds_outline $(HANDOFF_BAD_DIR)/gds_pin
	@cp $(HANDOFF_NAME).lef $(HANDOFF_BAD_DIR)/gds_outline/pembina_csb.lef
	@cp $(HANDOFF_NAME).lef $(HANDOFF_BAD_DIR)/gds_pin/pembina_csb.lef
	@$(PYTHON) flow/handoff_bad_gds.py --gds $(HANDOFF_NAME).gds --lyt $(HANDOFF_LYT) --shrink-um 1 \
	  --out $(HANDOFF_BAD_DIR)/gds_outline/pembina_csb.gds | sed 's/^/handoff:   /'
	@$(call handoff_bad_check,$(HANDOFF_BAD_DIR)/gds_outline,GDS outline .* differs from the die,short outline,GDS=$(HANDOFF_BAD_DIR)/gds_outline/pembina_csb.gds)
	@$(PYTHON) flow/handoff_bad_gds.py --gds $(HANDOFF_NAME).gds --lyt $(HANDOFF_LYT) --move-pin $(HANDOFF_MOVED_PORT) \
	  --move-um $(HANDOFF_MOVE_UM) --out $(HANDOFF_BAD_DIR)/gds_pin/pembina_csb.gds | sed 's/^/handoff:   /'
	@$(call handoff_bad_check,$(HANDOFF_BAD_DIR)/gds_pin,GDS lacks the pin shape,moved GDS pin,GDS=$(HANDOFF_BAD_DIR)/gds_pin/pembina_csb.gds)
