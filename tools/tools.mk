# Tool commands and options

SYNTH := gatesyn
EQCHECK := eqcheck
PNR := laypnr
PYTHON ?= python3

UNPACK_LANES ?= 12
TOOL_THREADS ?= 4

# Slow corner Liberty
# RVT comes first because it sets the units and is the default flavour. The memories come last, since
# their Liberty is in ns and pF.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SS_LIBS += $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
# A speed grade other than the first gives its own folder, design file and sources (grade/grade.mk).
# The grade's period file is sourced ahead of the constraints, since each read_sdc sees only copies of
# the script's variables.
SYNTH_DIR ?= $(if $(filter 12,$(UNPACK_LANES)),build/synth,build/synth/lanes$(UNPACK_LANES))
SYNTH_DESIGN ?= design.json
SYNTH_NETLIST := $(SYNTH_DIR)/pembina_csb.v
SYNTH_SDC := constraints/pembina_csb_func.sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
SYNTH_PREREQS ?= $(RTL_FILES)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(GRADE_SDC) $(SYNTH_SDC) $(SYNTH_PREREQS) $(SYNTH_DESIGN)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: UNPACK_LANES=$(UNPACK_LANES), grade $(GRADE), into $(SYNTH_DIR)"
	set -o pipefail; SYNTH_LIBS='$(SS_LIBS)' $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) \
	    $(UNPACK_LANES) $(TOOL_THREADS) $(GRADE_SDC) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@! grep -h 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synth: a constraint was not applied"; rm -f $@; exit 1; }

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs in subfolders.
EQ_DIR := $(SYNTH_DIR)/eq

.PHONY: eqcheck
eqcheck: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref
	@echo "eqcheck: writing the reference"
	$(SYNTH) ref --top pembina_csb $(addprefix --lib ,$(SS_LIBS)) -G UNPACK_LANES=$(UNPACK_LANES) \
	    --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --work $(EQ_DIR) --netlist $(SYNTH_NETLIST) \
	    --hints $(SYNTH_DIR)/hints $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) --budget 3600
	@echo "eqcheck: proving $(SYNTH_NETLIST) against the RTL"
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of the placed netlist, scan stitched, with the RTL
PLACED_NETLIST := $(LAYOUT_DIR)/2_place.v
EQ_PLACED_DIR := $(LAYOUT_DIR)/eq

.PHONY: equiv-placed
equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/ref
	@echo "eqcheck: writing the reference"
	$(SYNTH) ref --top pembina_csb $(addprefix --lib ,$(SS_LIBS)) -G UNPACK_LANES=$(UNPACK_LANES) \
	    --remove-port scan_out --findings $(EQ_PLACED_DIR)/ref/findings.txt -o $(EQ_PLACED_DIR)/ref/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --work $(EQ_PLACED_DIR) --netlist $(PLACED_NETLIST) --scan \
	    --hints $(SYNTH_DIR)/hints $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) --budget 1800
	@echo "eqcheck: proving $(PLACED_NETLIST) against the RTL"
	cd $$(realpath $(EQ_PLACED_DIR)) && $(EQCHECK) --config job.yaml

# Layout tools, for the flow's own rules
PNR_CMD = $(PNR) -exit -no_init -threads $(TOOL_THREADS)
OPENROAD_EXE := $(shell command -v $(PNR))

# ----------------------------------------------------------------------------------------------
# Layout flow
# The thread count is pinned so that a layout run repeats exactly.
LAYOUT_THREADS := 8
PNR_LAYOUT = $(PNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# A strict run stops at any constraint that matches nothing, and passes only if the router's own
# checks named in the hook pass: legal placement, connected supplies, clocked registers and timed
# endpoints.
PNR_LAYOUT_STRICT = CHECK_HOOK=tools/layout_checks.tcl $(PNR_LAYOUT) --no-guess --run-record

# Layout hooks
# The flow sources a hook where the router has a command of its own that OpenROAD lacks. Without the
# hook the step still runs, and the log says what was left to the router.
PNR_HOOKS = CLOCK_TRUNK_HOOK=tools/clock_trunk_layers.tcl
