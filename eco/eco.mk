# Release 1.1: counters acknowledged by a write, as an ECO on the routed layout of release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_1.patch
ECO_PATCHED := $(ECO_SRC)/patched.sha256

.PHONY: eco-src

# Copy the frozen sources and apply the patch
# The copy is remade when the patch or a frozen source changes in content.
eco-src: $(ECO_PATCHED)

$(ECO_PATCHED): $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCH) rtl/*.sv tb/*.sv tb/models/*.sv model/*.py > $(ECO_DIR)/patch_inputs.sha256
	@if ! cmp -s $(ECO_DIR)/patch_inputs.sha256 $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) && \
	  cp $(ECO_DIR)/patch_inputs.sha256 $@ && echo "eco: patched sources in $(ECO_SRC)"; \
	fi

# Synthesis and equivalence of the patched sources
include tools/eco.mk

# Layout of release 1.1: the counter ECO on the routed layout of release 1.0, then fill and views
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := $(LAYOUT_DIR)/7_eco.odb
ECO_START_SPEF := $(LAYOUT_DIR)/7_eco.spef
ECO_INPUTS := flow/eco_counters.tcl $(FLOW_COMMON) $(ECO_START) $(ECO_START_SPEF) $(SDC_FUNC) $(CLOCK_REPORT)
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) START_DB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) SDC_FUNC=$(SDC_FUNC) \
  $(PNR_HOOKS)

.PHONY: eco-layout eco-final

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

$(ECO_LAYOUT)/digests/2_final.sha256: $(ECO_LAYOUT)/1_counters.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FUNC) $(CLOCK_REPORT) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT)/1_counters.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FUNC) $(CLOCK_REPORT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/2_final.odb $(ECO_LAYOUT)/final.def &: $(ECO_LAYOUT)/digests/2_final.sha256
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
