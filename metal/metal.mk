# Release 2.3: ingest error cause and revision register, made in the metal layers of release 2.2

METAL_BUILD := build/release_2_3
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCH := eco/release_2_3.patch
METAL_PATCHED := $(METAL_SRC)/patched.sha256
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_MAKE := $(CHECK_MAKE) GRADE=1200mhz RELEASE=2.3
METAL_SIGNOFF_OUT := build/signoff/pembina_csb_1200mhz_metal

.PHONY: metal-src metal-synth

# Copy the release 2.1 sources and apply the release 2.3 patch
# The copy is remade when the patch or a release 2.1 source changes in content, under a lock, as
# make lp-src does.
metal-src: $(METAL_PATCHED)

$(METAL_PATCHED): $(LP_PATCHED) $(METAL_PATCH) FORCE
	@mkdir -p $(METAL_BUILD); exec 9> $(METAL_BUILD)/src.lock; flock 9; \
	new=$$(mktemp $(METAL_BUILD)/patch_inputs.XXXXXX); \
	cat $(LP_PATCHED) > $$new && sha256sum $(METAL_PATCH) >> $$new; \
	status=0; \
	if ! cmp -s $$new $@; then \
	  rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(METAL_SRC)/ && \
	  patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH) && \
	  cp $$new $@ && echo "metal: patched sources in $(METAL_SRC)" || status=1; \
	fi; \
	rm -f $$new; exit $$status

# The 2.3 RTL synthesized as usual, the reference of the sign-off's equivalence
metal-synth: metal-src
	@$(METAL_MAKE) synth

# Layout of release 2.3: the binding of the patch to free spares, then the metal-only change on
# release 2.2's routed database, then fill and views
METAL_PLAN := $(METAL_LAYOUT)/plan
METAL_START := $(SPARE_LAYOUT)/2_final.odb
METAL_START_SPEF := $(SPARE_LAYOUT)/2_final.spef
METAL_PATCH_NETLIST := metal/patch_2_3.txt
METAL_TERMS := metal/terms.txt
METAL_FLOW_COMMON := flow/common.tcl flow/settings.tcl lp/settings.tcl
METAL_ENV = LAYOUT_DIR=$(METAL_LAYOUT) START_DB=$(METAL_START) START_SPEF=$(METAL_START_SPEF) \
  SDC_FUNC="$(SPARE_SDC_FUNC)" GRADE_SETTINGS=lp/settings.tcl METAL_BINDING=$(METAL_LAYOUT)/binding.tsv \
  METAL_STITCH=$(METAL_PLAN)/stitch.txt METAL_PATCH=$(METAL_PATCH_NETLIST) $(PNR_HOOKS)
METAL_LIB_ARGS = $(addprefix --lib ,$(SS_LIBS))

.PHONY: metal-plan metal-layout metal-final metal-views

# The spare map of release 2.2, the terms of the change as nets of its netlist, and the binding
$(METAL_PLAN)/digest.sha256: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/scan_chains.txt \
    $(METAL_PATCH_NETLIST) $(METAL_TERMS) scripts/metal_bind.py scripts/metal_terms.py scripts/netlist_cones.py \
    scripts/spare_report.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_LAYOUT)/binding.tsv $(METAL_PLAN)/stitch.txt $(METAL_PLAN)/terms.rst &: $(METAL_PLAN)/digest.sha256
	@echo "metal: terms and binding on $(SPARE_LAYOUT)"
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_LAYOUT)/final.def --settings flow/settings.tcl \
	  --map $(METAL_PLAN)/spare_map_2_2.txt > $(METAL_PLAN)/spare_map.log 2>&1 \
	  || { tail -n 20 $(METAL_PLAN)/spare_map.log; exit 1; }
	@$(PYTHON) scripts/metal_terms.py --netlist $(SPARE_LAYOUT)/final.v --def $(SPARE_LAYOUT)/final.def \
	  --terms $(METAL_TERMS) $(METAL_LIB_ARGS) --reach 25 --reach 50 --report $(METAL_PLAN)/terms.rst \
	  --proof-net $(METAL_PLAN)/terms_net.v --proof-ref $(METAL_PLAN)/terms_ref.sv > $(METAL_PLAN)/terms.log 2>&1 \
	  || { tail -n 20 $(METAL_PLAN)/terms.log; exit 1; }
	@grep -h '^metal terms: [0-9]* of' $(METAL_PLAN)/terms.log | sed 's/^/layout:   /'
	@$(PYTHON) scripts/metal_bind.py --patch $(METAL_PATCH_NETLIST) --netlist $(SPARE_LAYOUT)/final.v \
	  --def $(SPARE_LAYOUT)/final.def --spare-map $(METAL_PLAN)/spare_map_2_2.txt \
	  --chains $(SPARE_LAYOUT)/scan_chains.txt --out $(METAL_LAYOUT)/binding.tsv --stitch $(METAL_PLAN)/stitch.txt \
	  > $(METAL_PLAN)/bind.log 2>&1 || { tail -n 20 $(METAL_PLAN)/bind.log; exit 1; }
	@grep -h -e 'cells bound' -e 'into chain' -e 'FAR' $(METAL_PLAN)/bind.log | sed 's/^/layout:   /'

metal-plan: $(METAL_LAYOUT)/binding.tsv

METAL_INPUTS := flow/metal.tcl flow/metal_route.tcl flow/metal_save.tcl scripts/def_wires.py $(METAL_FLOW_COMMON) \
  $(METAL_START) $(METAL_START_SPEF) $(SPARE_LAYOUT)/final.def $(SPARE_SDC_FUNC) $(CLOCK_REPORT) \
  $(METAL_LAYOUT)/binding.tsv $(METAL_PLAN)/stitch.txt $(METAL_PATCH_NETLIST)

$(METAL_LAYOUT)/digests/1_metal.sha256: $(METAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The edit, then routing of the changed nets with every other wire held fixed, then the check that
# every cell and every other net is as in release 2.2. The chains that take a spare flop grow by one;
# heads and tails stay.
$(METAL_LAYOUT)/1_metal.odb $(METAL_LAYOUT)/scan_chains.txt &: $(METAL_LAYOUT)/digests/1_metal.sha256
	@mkdir -p $(METAL_LAYOUT)/logs
	@echo "layout: 1_metal (flow/metal.tcl on $(METAL_START))"
	@$(METAL_ENV) $(PNR_LAYOUT) flow/metal.tcl > $(METAL_LAYOUT)/logs/1_metal.log 2>&1 \
	  || { tail -n 20 $(METAL_LAYOUT)/logs/1_metal.log; echo "layout: 1_metal failed, see $(METAL_LAYOUT)/logs/1_metal.log"; exit 1; }
	@$(PYTHON) scripts/def_wires.py hold --def $(METAL_LAYOUT)/1_metal_edit.def --nets $(METAL_LAYOUT)/metal_nets.txt \
	  --out $(METAL_LAYOUT)/1_metal_held.def > $(METAL_LAYOUT)/logs/1_metal_wires.log 2>&1 \
	  || { cat $(METAL_LAYOUT)/logs/1_metal_wires.log; exit 1; }
	@$(METAL_ENV) $(PNR_LAYOUT) flow/metal_route.tcl > $(METAL_LAYOUT)/logs/1_metal_route.log 2>&1 \
	  || { tail -n 20 $(METAL_LAYOUT)/logs/1_metal_route.log; echo "layout: 1_metal routing failed"; exit 1; }
	@$(PYTHON) scripts/def_wires.py release --def $(METAL_LAYOUT)/1_metal_routed.def --nets $(METAL_LAYOUT)/metal_nets.txt \
	  --out $(METAL_LAYOUT)/1_metal.def --start $(SPARE_LAYOUT)/final.def >> $(METAL_LAYOUT)/logs/1_metal_wires.log 2>&1 \
	  || { cat $(METAL_LAYOUT)/logs/1_metal_wires.log; exit 1; }
	@$(METAL_ENV) $(PNR_LAYOUT) flow/metal_save.tcl > $(METAL_LAYOUT)/logs/1_metal_save.log 2>&1 \
	  || { tail -n 20 $(METAL_LAYOUT)/logs/1_metal_save.log; exit 1; }
	@awk 'NR == FNR { if ($$0 !~ /^#/ && NF) grown[$$2]++; next } \
	  /^#/ || !NF { print; next } { $$2 += grown[$$1]; print }' $(METAL_PLAN)/stitch.txt $(SPARE_LAYOUT)/scan_chains.txt \
	  > $(METAL_LAYOUT)/scan_chains.txt
	@grep -h -e '^metal: [0-9]' -e 'stitched' -e '^slack ' -e 'FAIL' $(METAL_LAYOUT)/logs/1_metal.log \
	  | sed 's/^/layout:   /' || true
	@grep -h -e 'Number of violations' $(METAL_LAYOUT)/logs/1_metal_route.log | tail -n 1 | sed 's/^/layout:   /' || true
	@sed 's/^/layout:   /' $(METAL_LAYOUT)/logs/1_metal_wires.log

$(METAL_LAYOUT)/digests/2_final.sha256: $(METAL_LAYOUT)/1_metal.odb flow/finish.tcl $(METAL_FLOW_COMMON) $(SPARE_SDC_FUNC) \
    $(CLOCK_REPORT) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_LAYOUT)/1_metal.odb flow/finish.tcl $(METAL_FLOW_COMMON) $(SPARE_SDC_FUNC) $(CLOCK_REPORT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_LAYOUT)/2_final.odb $(METAL_LAYOUT)/final.odb $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v &: \
    $(METAL_LAYOUT)/digests/2_final.sha256
	@echo "layout: 2_final (flow/finish.tcl)"
	@$(METAL_ENV) STAGE=2_final FROM_STAGE=1_metal $(PNR_LAYOUT) flow/finish.tcl > $(METAL_LAYOUT)/logs/2_final.log 2>&1 \
	  || { tail -n 20 $(METAL_LAYOUT)/logs/2_final.log; echo "layout: 2_final failed, see $(METAL_LAYOUT)/logs/2_final.log"; exit 1; }
	@grep -h -e '^final:' -e '^slack ' -e '^clock' -e '^hold repair' -e '^Design area' $(METAL_LAYOUT)/logs/2_final.log \
	  | sed 's/^/layout:   /' || true

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/2_final.odb flow/stream_gds.py flow/settings.tcl
	@echo "layout: streaming $@"
	@$(PYTHON) flow/stream_gds.py --def $(METAL_LAYOUT)/final.def --settings flow/settings.tcl --out $@ \
	  > $(METAL_LAYOUT)/logs/stream_gds.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/logs/stream_gds.log; exit 1; }
	@grep -h '^gds:' $(METAL_LAYOUT)/logs/stream_gds.log | sed 's/^/layout:   /'

# Release 2.2 is laid out first by its own make, and this one then reads its routed database
metal-layout: spare-final
	@$(CHECK_MAKE) $(METAL_LAYOUT)/1_metal.odb
metal-final: spare-final metal-src
	@$(CHECK_MAKE) metal-views

metal-views: $(METAL_LAYOUT)/final.gds

# The project's checks of release 2.3
METAL_SYNTH_NETLIST := $(METAL_BUILD)/synth/pembina_csb.v
include tools/metal_equiv.mk
include tools/metal_terms.mk
include metal/checks.mk
include metal/gds.mk

.PHONY: metal-pins-check metal-checks metal-sims metal-edges

# The routed layout keeps release 1.0's pins, as the committed pin file gives them
metal-pins-check: metal-final
	$(PYTHON) scripts/pin_placement.py --def $(METAL_LAYOUT)/final.def --out $(GRADE2_PINS) --check

# Project checks on the release 2.3 layout, as on release 2.2's, then its own: the spare report and
# the scan check with their bad inputs, the layer comparison with release 2.2 and its bad input, and
# the proof of the terms with its bad input. The clock report reads the parasitics of the release's
# sign-off run, where it left them.
METAL_CHECK_VARS = CHECK_DEF=$(METAL_LAYOUT)/final.def CHECK_CHAINS=$(METAL_LAYOUT)/scan_chains.txt \
  CHECKS_DIR=$(METAL_BUILD)/checks CHECK_SYNTH_NETLIST=$(METAL_SYNTH_NETLIST) \
  CHECK_LAYOUT_NETLIST=$(METAL_LAYOUT)/final.v SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) PATH_CLASSES="$(LP_PATH_CLASSES)"

metal-checks:
	@status=0; failed=""; spefs=""; \
	if [ -f $(METAL_SIGNOFF_OUT)/parasitics/SS.spef ] && [ -f $(METAL_SIGNOFF_OUT)/parasitics/FF.spef ]; then \
	  spefs="CHECK_SPEF_SLOW=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_FAST=$(METAL_SIGNOFF_OUT)/parasitics/FF.spef CHECK_SIGNOFF=$(METAL_SIGNOFF_OUT)"; \
	fi; \
	for check in clock-report area-report scan-shift floorplan-final worst-paths path-classes; do \
	  echo "metal: $$check on $(METAL_LAYOUT)"; \
	  $(METAL_MAKE) $$check $(METAL_CHECK_VARS) $$spefs || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "metal: trunk-rule on $(METAL_LAYOUT)"; \
	$(PYTHON) scripts/trunk_rule.py --def $(METAL_LAYOUT)/final.def || { status=1; failed="$$failed trunk-rule"; }; \
	for check in metal-spare-report metal-spare-report-bad metal-floorplan-bad-chain metal-gds-xor metal-gds-xor-bad \
	    metal-terms-proof metal-terms-proof-bad; do \
	  echo "metal: $$check on $(METAL_LAYOUT)"; \
	  $(CHECK_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "metal: every project check passed on $(METAL_LAYOUT)"; \
	else echo "metal: FAILED on $(METAL_LAYOUT):$$failed"; fi; \
	exit $$status

# The four-state power-up run and the saturation run of the release 2.3 sources at 833 ps
METAL_SIM_VARS = SIM_DESIGN=metal/design.json SIM_TB_DIR=$(METAL_SRC)/tb SIM_DIR=$(METAL_BUILD)/bench \
  SATURATION_DIR=$(METAL_BUILD)/saturation SIM_PERIOD_NS=0.833

metal-sims: metal-src
	@status=0; failed=""; \
	for check in powerup-xcheck saturation; do \
	  $(CHECK_MAKE) -f tools/sim.mk $$check $(METAL_SIM_VARS) || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "metal: every simulation passed, the power-up and saturation runs at 0.833 ns"; \
	else echo "metal: FAILED:$$failed"; fi; \
	exit $$status

# The bench of release 2.3 on bad copies of its RTL: word 6 decoded from address bits 4:2 alone
# (the aliases of REVISION, run config), a cause that lets bad fields win over a length error (the
# two-cause case, run errors), and mutant 94 of the seed 3 draw, which replays the packer's last record
# after a core reset (run core_reset). Each run must fail.
METAL_BENCH_BAD := revision_decode:test=config cause_priority:test=errors coarse_valid_reset:test=core_reset

.PHONY: metal-bench-bad
metal-bench-bad: metal-src
	@status=0; for item in $(METAL_BENCH_BAD); do \
	  $(CHECK_MAKE) -f tools/sim.mk bench-bad $(METAL_SIM_VARS) BAD_SRC=$(METAL_SRC) \
	    BAD_PATCH=metal/bad_input/$${item%%:*}.patch BAD_RUN=$${item#*:} || status=1; \
	done; exit $$status

# The memory clock edge count of release 2.1, run on the release 2.3 sources and bench
metal-edges: metal-src
	@$(CHECK_MAKE) lp-edges EDGES_SRC=$(METAL_SRC) EDGES_DIR=$(METAL_BUILD)/edges EDGES_BENCH=$(METAL_SRC)/tb/csb_tb.sv

# Mutant 15 of the seed 3 draw holds the read clock gate of index macro 0 open. No port sees it, and
# the edge count must fail on it.
METAL_EDGES_MUTANT := $(METAL_BUILD)/edges_mutant

.PHONY: metal-edges-mutant
metal-edges-mutant: metal-src
	@rm -rf $(METAL_EDGES_MUTANT) && mkdir -p $(METAL_EDGES_MUTANT)/src && cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_EDGES_MUTANT)/src/
	@patch -d $(METAL_EDGES_MUTANT)/src -p1 --quiet --no-backup-if-mismatch < metal/bad_input/read_gate_open.patch \
	  || { echo "metal-edges-mutant: the patch did not apply"; exit 1; }
	@if $(CHECK_MAKE) lp-edges EDGES_SRC=$(METAL_EDGES_MUTANT)/src EDGES_DIR=$(METAL_EDGES_MUTANT)/edges \
	  EDGES_BENCH=$(METAL_EDGES_MUTANT)/src/tb/csb_tb.sv > $(METAL_EDGES_MUTANT)/edge_count.out 2>&1; then \
	  cat $(METAL_EDGES_MUTANT)/edge_count.out; echo "metal-edges-mutant: the open read gate passed the edge count"; exit 1; fi
	@grep -q 'FAIL u_index.g_macro\[0\] rclk: [0-9]* pin edges without an access' $(METAL_EDGES_MUTANT)/edge_count.out \
	  || { cat $(METAL_EDGES_MUTANT)/edge_count.out; echo "metal-edges-mutant: the edge count failed, but not on the open gate"; exit 1; }
	@grep -e ': FAIL ' -e '^edge count: FAIL' $(METAL_EDGES_MUTANT)/edge_count.out | sed 's/^/metal-edges-mutant:   /'
	@echo "metal-edges-mutant: the edge count fails on the open read gate of index macro 0, as it must"

# Function checks of release 2.3 for continuous integration: the sign-off's lock, design, bench,
# coverage and mutant checks on the patched sources, then the four-state power-up run
METAL_FUNCTION_JOBS ?= 7
METAL_FUNCTION_OUT ?= build/signoff/pembina_csb_metal_function

.PHONY: metal-function
metal-function: metal-src
	signoff run signoff/pembina_csb_1200mhz_metal.toml --only lock,design,bench,coverage,mutants \
	  -j $(METAL_FUNCTION_JOBS) --out $(METAL_FUNCTION_OUT)
	$(CHECK_MAKE) -f tools/sim.mk powerup-xcheck $(METAL_SIM_VARS) SIM_DIR=$(METAL_BUILD)/bench_function

# Hand-off of release 2.3: the views of release 2.2 and the spare map with the spares it uses
# The abstract must equal release 1.0's in outline and pins. Release 1.0's abstract is remade first
# wherever its layout has changed, under a lock, since the hand-offs of several releases may run side
# by side.
ifeq ($(RELEASE),2.3)
.PHONY: metal-abstract
handoff: metal-abstract $(HANDOFF_DIR)/pembina_csb_spares.txt

metal-abstract: $(HANDOFF_DIR)/pembina_csb.lef
	@mkdir -p build/handoff && flock build/handoff.lock $(CHECK_MAKE) RELEASE=1.0 build/handoff/pembina_csb.lef
	@$(PYTHON) scripts/compare_abstracts.py build/handoff/pembina_csb.lef $(HANDOFF_DIR)/pembina_csb.lef

$(HANDOFF_DIR)/pembina_csb_spares.txt: $(HANDOFF_SOURCE) scripts/spare_report.py flow/settings.tcl $(METAL_LAYOUT)/binding.tsv
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: spare map from $(HANDOFF_DEF) and $(METAL_LAYOUT)/binding.tsv"
	@$(PYTHON) scripts/spare_report.py --def $(HANDOFF_DEF) --settings flow/settings.tcl \
	  --binding $(METAL_LAYOUT)/binding.tsv --map $@ > $(HANDOFF_LOGS)/spare_map.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/spare_map.log; rm -f $@; exit 1; }
	@grep -h -e '^spare report: wrote' $(HANDOFF_LOGS)/spare_map.log | sed 's/^/handoff:   /'
endif

# Pictures of the routed layout and of the change
.PHONY: metal-picture
metal-picture: doc/layout_2_3.png doc/metal_2_3.png

doc/layout_2_3.png: $(METAL_LAYOUT)/2_final.odb flow/picture.tcl
	@echo "layout: picture $@"
	@DEF=$(METAL_LAYOUT)/final.def IMAGE=$@ RESOLUTION=0.7 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/picture.tcl > $(METAL_LAYOUT)/logs/doc_picture.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/logs/doc_picture.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }

# The southwest corner, where the change lies: new nets, used and unused spares, the slave's registers
doc/metal_2_3.png: $(METAL_LAYOUT)/2_final.odb flow/metal_picture.tcl
	@echo "layout: picture $@"
	@DEF=$(METAL_LAYOUT)/final.def IMAGE=$@ AREA="0 0 60 110" RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -no_settings -exit flow/metal_picture.tcl > $(METAL_LAYOUT)/logs/metal_picture.log 2>&1 \
	  || { tail -n 20 $(METAL_LAYOUT)/logs/metal_picture.log; exit 1; }
	@grep -h '^picture:' $(METAL_LAYOUT)/logs/metal_picture.log | sed 's/^/layout:   /'
	@test $$(stat -c %s $@) -lt 300000 || { echo "layout: $@ is over 300 KB"; exit 1; }
