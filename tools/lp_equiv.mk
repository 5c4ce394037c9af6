# Release 2.1 equivalence with release 2.0 at the RTL

LP_EQUIV_DIR ?= $(LP_DIR)/equiv
LP_EQUIV_SRC ?= $(LP_SRC)
LP_EQUIV_BUDGET ?= 900
LP_EQUIV_CLOCK_PINS := 32
LP_EQUIV_OLD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
LP_EQUIV_NEW_RTL = $(patsubst $(LP_SRC)/%,$(LP_EQUIV_SRC)/%,\
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))'))
LP_EQUIV_JOB = $(PYTHON) tools/lp_equiv_job.py $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) \
    --budget $(LP_EQUIV_BUDGET)

# Synthesize one release into synth_RELEASE
define lp_equiv_synth
	@echo "lp-equiv-rtl: synthesizing release $(1) from $(dir $(firstword $(2)))"
	@start=$$(date +%s); \
	SYNTH_LIBS='$(SS_LIBS)' $(SYNTH) tools/lp_equiv_synth.tcl $(LP_EQUIV_DIR)/synth_$(1) $(TOOL_THREADS) $(UNPACK_LANES) \
	    $(2) > $(LP_EQUIV_DIR)/synth_$(1).log 2>&1 \
	  || { tail -n 20 $(LP_EQUIV_DIR)/synth_$(1).log; echo "lp-equiv-rtl: FAIL: synthesis of release $(1)"; exit 1; }; \
	echo "lp-equiv-rtl:   $$(grep -h 'FLOW-040' $(LP_EQUIV_DIR)/synth_$(1).log | sed 's/^.*FLOW-040\] //; s/;.*//')," \
	  "in $$(( $$(date +%s) - start )) s"
endef

.PHONY: lp-equiv-rtl lp-equiv-rtl-bad

# Prove the 2.1 netlist equal to the 2.1 RTL (run netlist), then to the 2.0 RTL (run release)
# The checker refuses a reference as the candidate, so the 2.1 RTL stands in the proof as its own
# netlist, synthesized with every register kept and no inferred clock gates so that registers pair
# one to one by name. The release run leaves the 32 memory clock pins open in both designs, because
# release 2.1 gates them, and compares every other memory pin.
lp-equiv-rtl: lp-src
	@rm -rf $(LP_EQUIV_DIR) && mkdir -p $(LP_EQUIV_DIR)
	$(call lp_equiv_synth,2.0,$(LP_EQUIV_OLD_RTL))
	$(call lp_equiv_synth,2.1,$(LP_EQUIV_NEW_RTL))

# Prepare the two runs
	@set -o pipefail; $(LP_EQUIV_JOB) --work $(LP_EQUIV_DIR)/netlist --golden $(LP_EQUIV_DIR)/synth_2.1/words.v \
	    --candidate $(LP_EQUIV_DIR)/synth_2.1/pembina_csb.v | sed 's/^/lp-equiv-rtl:   /'
	@set -o pipefail; $(LP_EQUIV_JOB) --work $(LP_EQUIV_DIR)/release --golden $(LP_EQUIV_DIR)/synth_2.0/words.v \
	    --candidate $(LP_EQUIV_DIR)/synth_2.1/pembina_csb.v --cut-clocks $(LP_EQUIV_CLOCK_PINS) \
	  | sed 's/^/lp-equiv-rtl:   /'

# Run the checker in each real folder and keep its exit status for the verdict
	@for run in netlist release; do \
	  work=$(LP_EQUIV_DIR)/$$run; \
	  echo "lp-equiv-rtl: checking $$run in $$work"; start=$$(date +%s); \
	  (cd $$(realpath $$work) && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit); \
	  echo $$(( $$(date +%s) - start )) > $$work/seconds; \
	  grep -h 'Verdict:' $$work/run.log | sed 's/^.*Verdict: /lp-equiv-rtl:   /' | cut -c1-200; \
	done
	@$(PYTHON) tools/lp_equiv_report.py --name lp-equiv-rtl --work $(LP_EQUIV_DIR) \
	    --records $(LP_EQUIV_DIR)/synth_2.0/registers.tsv $(LP_EQUIV_DIR)/synth_2.1/registers.tsv

# Bad input: the index macros' wen_in no longer blocked by scan_mode
# The rule passes only where the release run ends NOT-EQUIVALENT at the ten wen_in pins and nowhere
# else, while the bad copy is still equal to its own netlist.
LP_EQUIV_BAD_DIR := $(LP_DIR)/equiv_bad
LP_EQUIV_BAD_INDEX := $(LP_EQUIV_BAD_DIR)/src/rtl/csb_sram_index.sv

lp-equiv-rtl-bad: lp-src
	@rm -rf $(LP_EQUIV_BAD_DIR) && mkdir -p $(LP_EQUIV_BAD_DIR)/src && cp -r $(LP_SRC)/rtl $(LP_EQUIV_BAD_DIR)/src/
	@sed -i 's/^  assign write_enable = write & ~scan_mode;$$/  assign write_enable = write;/' $(LP_EQUIV_BAD_INDEX)
	@test "$$(diff $(LP_SRC)/rtl/csb_sram_index.sv $(LP_EQUIV_BAD_INDEX) | grep -c '^[<>]')" -eq 2 \
	  || { echo "lp-equiv-rtl-bad: FAIL: the change to wen_in did not apply"; exit 1; }
	@diff $(LP_SRC)/rtl/csb_sram_index.sv $(LP_EQUIV_BAD_INDEX) | sed 's/^/lp-equiv-rtl-bad:   /'
	@if $(MAKE) --no-print-directory lp-equiv-rtl LP_EQUIV_SRC=$(LP_EQUIV_BAD_DIR)/src \
	    LP_EQUIV_DIR=$(LP_EQUIV_BAD_DIR)/equiv; then \
	  echo "lp-equiv-rtl-bad: FAIL: the bad input passed"; exit 1; fi
	@$(PYTHON) tools/lp_equiv_report.py --name lp-equiv-rtl-bad --work $(LP_EQUIV_BAD_DIR)/equiv --unequal-at wen_in \
	    --records $(LP_EQUIV_BAD_DIR)/equiv/synth_2.0/registers.tsv $(LP_EQUIV_BAD_DIR)/equiv/synth_2.1/registers.tsv

# Equivalence of release 2.1's own netlists with its RTL
# Each rule runs make again with GRADE=1200mhz RELEASE=2.1, which gives the release's netlists and
# sources to the eqcheck and equiv-placed rules of tools.mk.
LP_EQ_DIR := $(LP_BUILD)/synth/eq
LP_EQ_PLACED_DIR := $(LP_LAYOUT)/eq

.PHONY: lp-equiv lp-equiv-placed

lp-equiv: lp-src
	@$(LP_MAKE) eqcheck
	@$(PYTHON) tools/eqcheck_report.py --name lp-equiv --report $(LP_EQ_DIR)/report.json

lp-equiv-placed: lp-src
	@$(LP_MAKE) equiv-placed
	@$(PYTHON) tools/eqcheck_report.py --name lp-equiv-placed --report $(LP_EQ_PLACED_DIR)/report.json
