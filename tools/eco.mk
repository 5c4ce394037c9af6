# Release 1.1 synthesis and equivalence

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_GRADE_SDC := constraints/grade_1125mhz.sdc
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pembina_csb.v
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# Digest the patched sources, so that synthesis reruns only when their content changes
# The patched copy is rewritten as a whole whenever the patch changes, which would otherwise remake
# the netlist for a patch that leaves every source as it was.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_PATCHED) tools/synth.tcl $(ECO_GRADE_SDC) $(SYNTH_SDC) eco/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(ECO_GRADE_SDC) $(SYNTH_SDC) eco/design.json > $@.new
	@echo '$(SS_LIBS) UNPACK_LANES=$(UNPACK_LANES)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize the patched copy with the script and settings of the synth rule
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco-synth: UNPACK_LANES=$(UNPACK_LANES) from $(ECO_SRC) into $(ECO_SYNTH_DIR)"
	set -o pipefail; SYNTH_LIBS='$(SS_LIBS)' $(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) \
	    $(UNPACK_LANES) $(TOOL_THREADS) $(ECO_GRADE_SDC) $(SYNTH_SDC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@grep -h 'FLOW-040\|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	@! grep -h 'SDC-002' $(ECO_SYNTH_DIR)/synth.log || { echo "eco-synth: a constraint was not applied"; rm -f $@; exit 1; }

# Equivalence of the release 1.1 RTL with the release 1.0 netlist
# The checker refuses a reference as the candidate, so the 1.1 reference is compared with the 1.0
# netlist, which make eqcheck proves equal to the 1.0 RTL. Both are cut at the registers of the
# points file. The proof run must find every other point equal. Each changed register then gets a
# run of its own, with its next state as an output, which must differ there and nowhere else.
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv
ECO_EQUIV_SRC ?= $(ECO_SRC)
ECO_EQUIV_POINTS := eco/equiv_points.txt
ECO_EQUIV_BUDGET ?= 1800
ECO_EQUIV_CHANGED := $(shell awk '$$1 == "changed" {print $$2}' $(ECO_EQUIV_POINTS))
ECO_EQUIV_RTL = $(patsubst $(ECO_SRC)/%,$(ECO_EQUIV_SRC)/%,$(ECO_RTL_FILES))

.PHONY: eco-equiv
eco-equiv: eco-src $(SYNTH_NETLIST) $(ECO_EQUIV_POINTS)
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)
	@echo "eco-equiv: writing the reference of $(ECO_EQUIV_SRC)"
	$(SYNTH) ref --top pembina_csb $(addprefix --lib ,$(SS_LIBS)) -G UNPACK_LANES=$(UNPACK_LANES) \
	    --remove-port scan_out --findings $(ECO_EQUIV_DIR)/findings.txt -o $(ECO_EQUIV_DIR)/ref.v $(ECO_EQUIV_RTL)
	@for run in proof $(addprefix next.,$(ECO_EQUIV_CHANGED)); do \
	  work=$(ECO_EQUIV_DIR)/$$run; \
	  mkdir -p $$work/ref && cp $(ECO_EQUIV_DIR)/ref.v $(ECO_EQUIV_DIR)/ref.v.boxes $$work/ref/ && \
	  $(PYTHON) tools/eqcheck_job.py --work $$work --netlist $(SYNTH_NETLIST) $(addprefix --lib ,$(SS_LIBS)) \
	      --threads $(TOOL_THREADS) --budget $(ECO_EQUIV_BUDGET) > $$work/prepare.log && \
	  $(PYTHON) tools/eqcheck_cut.py --work $$work --points $(ECO_EQUIV_POINTS) --registers $(SYNTH_DIR)/registers.tsv \
	      $$(test $$run = proof || echo --expose $${run#next.}) >> $$work/prepare.log \
	  || { cat $$work/prepare.log; exit 1; }; \
	  echo "eco-equiv: $$run"; start=$$(date +%s); \
	  (cd $$(realpath $$work) && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit); \
	  echo $$(( $$(date +%s) - start )) > $$work/seconds; \
	  grep -h 'Verdict:' $$work/run.log | sed 's/^.*Verdict: /eco-equiv:   /' | cut -c1-160; \
	done
	$(PYTHON) scripts/eco_equiv_result.py --work $(ECO_EQUIV_DIR) --points $(ECO_EQUIV_POINTS)

# Bad input: a copy of the 1.1 RTL that also answers a write of ING_SYMBOLS with SLVERR
ECO_BAD_DIR := $(ECO_DIR)/equiv_bad

.PHONY: eco-equiv-bad
eco-equiv-bad: eco-src
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/src && cp -r $(ECO_SRC)/rtl $(ECO_BAD_DIR)/src/
	@sed -i 's/(write_word > WORD_ING_SYMBOLS) ? RESP_SLVERR/(write_word >= WORD_ING_SYMBOLS) ? RESP_SLVERR/' \
	    $(ECO_BAD_DIR)/src/rtl/csb_regs.sv
	@! cmp -s $(ECO_SRC)/rtl/csb_regs.sv $(ECO_BAD_DIR)/src/rtl/csb_regs.sv \
	  || { echo "eco-equiv-bad: the change to axil_bresp did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory eco-equiv ECO_EQUIV_SRC=$(ECO_BAD_DIR)/src ECO_EQUIV_DIR=$(ECO_BAD_DIR)/equiv; then \
	  echo "eco-equiv-bad: the changed axil_bresp register passed"; exit 1; fi
	@grep -q '^unexpected: axil_bresp' $(ECO_BAD_DIR)/equiv/result.txt \
	  || { echo "eco-equiv-bad: the run failed, but not at axil_bresp"; exit 1; }
	@echo "eco-equiv-bad: failed as it must, $$(grep -m1 '^unexpected' $(ECO_BAD_DIR)/equiv/result.txt)"

# Equivalence of the ECO's final netlist, scan stitched, with the release 1.1 RTL
ECO_FINAL_NETLIST ?= $(ECO_DIR)/layout/final.v
ECO_EQ_FINAL_DIR ?= $(ECO_DIR)/layout/eq

.PHONY: eco-equiv-final
eco-equiv-final: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	@rm -rf $(ECO_EQ_FINAL_DIR) && mkdir -p $(ECO_EQ_FINAL_DIR)/ref
	@echo "eco-equiv-final: writing the reference"
	$(SYNTH) ref --top pembina_csb $(addprefix --lib ,$(SS_LIBS)) -G UNPACK_LANES=$(UNPACK_LANES) \
	    --remove-port scan_out --findings $(ECO_EQ_FINAL_DIR)/ref/findings.txt -o $(ECO_EQ_FINAL_DIR)/ref/ref.v $(ECO_RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --work $(ECO_EQ_FINAL_DIR) --netlist $(ECO_FINAL_NETLIST) --scan \
	    --hints $(ECO_SYNTH_DIR)/hints $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) --budget 1800
	@echo "eco-equiv-final: proving $(ECO_FINAL_NETLIST) against the release 1.1 RTL"
	cd $$(realpath $(ECO_EQ_FINAL_DIR)) && $(EQCHECK) --config job.yaml
