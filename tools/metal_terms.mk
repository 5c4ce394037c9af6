# Proof of the terms of release 2.3: each net found in the release 2.2 netlist equals its RTL signal
# The cones of the found nets, cut at register outputs and ports, are compared with the RTL signals
# written on the same register outputs, one compare point for each term.
METAL_TERMS_PROOF := $(METAL_PLAN)/terms_proof
METAL_TERMS_BAD := $(METAL_PLAN)/terms_proof_bad

.PHONY: metal-terms-proof metal-terms-proof-bad

# $(1) folder, $(2) RTL of the terms
define metal_terms_run
	@rm -rf $(1) && mkdir -p $(1)/in/ref $(1)/in/net
	@cp $(METAL_PLAN)/terms_net.v $(1)/in/net/terms_net.v
	@$(SYNTH) ref --top metal_terms $(addprefix --lib ,$(SS_LIBS)) -o $(1)/in/ref/ref.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	@$(PYTHON) -c 'import sys; libs = ", ".join(repr(l) for l in sys.argv[1:]); print("\n".join([ \
	  "input_paths:", "  - [\x27in/ref/ref.v\x27, \x27in/ref/ref.v.boxes\x27]", \
	  "  - [\x27in/net/terms_net.v\x27, \x27in/ref/ref.v.boxes\x27]", "verilog_design1_top: metal_terms", \
	  "verilog_design2_top: metal_terms", "liberty_files: [" + libs + "]", "mode: replace", "golden_x: free", \
	  "coarse_cells: true", "report_json: report.json", "log_file: eqcheck.log", "threads: $(TOOL_THREADS)", \
	  "budget_wall_s: 600"]))' $(SS_LIBS) > $(1)/job.yaml
	@(cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1); echo $$? > $(1)/exit
endef

metal-terms-proof: $(METAL_LAYOUT)/binding.tsv
	$(call metal_terms_run,$(METAL_TERMS_PROOF),$(METAL_PLAN)/terms_ref.sv)
	@$(PYTHON) tools/metal_terms_report.py --work $(METAL_TERMS_PROOF) --terms-log $(METAL_PLAN)/terms.log \
	  | tee $(METAL_TERMS_PROOF)/result.txt

# Bad input: the RTL of the read-taken term without its register reset, which the proof must refuse
metal-terms-proof-bad: $(METAL_LAYOUT)/binding.tsv
	@mkdir -p $(METAL_TERMS_BAD)
	@sed 's/^\(  assign t_read_taken = .*\) & ~(~s_[A-Za-z0-9_]*)\(.*\)$$/\1\2/' $(METAL_PLAN)/terms_ref.sv > $(METAL_TERMS_BAD).sv
	@! cmp -s $(METAL_PLAN)/terms_ref.sv $(METAL_TERMS_BAD).sv \
	  || { echo "metal-terms-proof-bad: the change did not apply"; exit 1; }
	$(call metal_terms_run,$(METAL_TERMS_BAD),$(METAL_TERMS_BAD).sv)
	@if $(PYTHON) tools/metal_terms_report.py --work $(METAL_TERMS_BAD) --terms-log $(METAL_PLAN)/terms.log \
	    > $(METAL_TERMS_BAD)/result.txt; then \
	  echo "metal-terms-proof-bad: the read-taken term without its reset was proved"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(METAL_TERMS_BAD)/result.txt \
	  || { cat $(METAL_TERMS_BAD)/result.txt; echo "metal-terms-proof-bad: no NOT-EQUIVALENT verdict"; exit 1; }
	@echo "metal-terms-proof-bad: failed as it must, $$(grep -m1 'differ' $(METAL_TERMS_BAD)/result.txt)"
