# Release 2.3 equivalence with release 2.1 at the RTL

METAL_EQUIV_DIR ?= $(METAL_BUILD)/equiv
METAL_EQUIV_SRC ?= $(METAL_SRC)
METAL_EQUIV_POINTS := metal/equiv_points.txt
METAL_EQUIV_BUDGET ?= 600
METAL_EQUIV_OLD_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
METAL_EQUIV_NEW_RTL = $(patsubst $(METAL_SRC)/%,$(METAL_EQUIV_SRC)/%,\
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))'))
METAL_EQUIV_JOB = $(PYTHON) tools/lp_equiv_job.py $(addprefix --lib ,$(SS_LIBS)) --threads $(TOOL_THREADS) \
    --budget $(METAL_EQUIV_BUDGET)

.PHONY: metal-equiv metal-equiv-bad

# Prove the 2.3 RTL equal to the 2.1 RTL register by register, but for the points file
# Both releases are copied once per variant, with the same masks in both: none (plain), every one
# (masked), and every one but one (open.*). Each copy is synthesized with every register kept, since
# the checker takes a word-level view as the golden only. The netlist run proves the 2.3 netlist equal
# to its own RTL, and the release run compares it with the 2.1 RTL, registers paired by name. Only the
# masked release run must pass, and each open run must differ at its open point alone.
# A cause register that a variant still reads has no partner in release 2.1, and the checker then
# pairs registers by behaviour and stops at the first trace, or at none. So each kept cause bit of the
# 2.3 netlist is cut to an input, which the 2.1 design gets too, unread.
metal-equiv: metal-src
	@rm -rf $(METAL_EQUIV_DIR) && mkdir -p $(METAL_EQUIV_DIR)
	@set -o pipefail; $(PYTHON) metal/equiv_sources.py --points $(METAL_EQUIV_POINTS) --work $(METAL_EQUIV_DIR) \
	    --old $(METAL_EQUIV_OLD_RTL) --new $(METAL_EQUIV_NEW_RTL) | sed 's/^/metal-equiv: /'

# Synthesize both releases of each variant, then run the checker in each real folder
	@for variant in $$(awk 'NR > 1 {print $$1}' $(METAL_EQUIV_DIR)/variants.tsv); do \
	  work=$(METAL_EQUIV_DIR)/$$variant; \
	  for release in 2.1 2.3; do \
	    start=$$(date +%s); \
	    SYNTH_LIBS='$(SS_LIBS)' $(SYNTH) tools/lp_equiv_synth.tcl $$work/synth_$$release $(TOOL_THREADS) \
	        $(UNPACK_LANES) $$(cat $$work/files_$$release.txt) > $$work/synth_$$release.log 2>&1 \
	      || { tail -n 20 $$work/synth_$$release.log; echo "metal-equiv: FAIL: synthesis of $$variant $$release"; exit 1; }; \
	    echo $$(( $$(date +%s) - start )) > $$work/synth_$$release.seconds; \
	  done; \
	  echo "metal-equiv: $$variant: synthesized in $$(cat $$work/synth_2.1.seconds) s and $$(cat $$work/synth_2.3.seconds) s"; \
	  $(METAL_EQUIV_JOB) --work $$work/netlist --golden $$work/synth_2.3/words.v \
	      --candidate $$work/synth_2.3/pembina_csb.v > $$work/prepare.log && \
	  $(METAL_EQUIV_JOB) --work $$work/release --golden $$work/synth_2.1/words.v \
	      --candidate $$work/synth_2.3/pembina_csb.v >> $$work/prepare.log && \
	  $(PYTHON) tools/metal_equiv_cut.py --work $$work/release --points $(METAL_EQUIV_DIR)/points.tsv \
	      --registers $$work/synth_2.3/registers.tsv >> $$work/prepare.log \
	    || { cat $$work/prepare.log; echo "metal-equiv: FAIL: jobs of $$variant"; exit 1; }; \
	  for run in netlist release; do \
	    start=$$(date +%s); \
	    (cd $$(realpath $$work/$$run) && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit); \
	    echo $$(( $$(date +%s) - start )) > $$work/$$run/seconds; \
	    echo "metal-equiv: $$variant $$run: exit $$(cat $$work/$$run/exit) in $$(cat $$work/$$run/seconds) s," \
	      "$$(grep -h 'Verdict:' $$work/$$run/run.log | sed 's/^.*Verdict: //' | cut -c1-120)"; \
	  done; \
	done
	@$(PYTHON) tools/metal_equiv_report.py --name metal-equiv --work $(METAL_EQUIV_DIR)

# Bad input: word 6 decoded from address bits 4:2 alone
# The rule passes only where the masked release run ends NOT-EQUIVALENT at word 6's read points, at an
# address other than 0x18, and nowhere else.
METAL_EQUIV_BAD_DIR := $(METAL_BUILD)/equiv_bad
METAL_EQUIV_BAD_PATCH := metal/bad_input/revision_decode.patch

metal-equiv-bad: metal-src
	@rm -rf $(METAL_EQUIV_BAD_DIR) && mkdir -p $(METAL_EQUIV_BAD_DIR)/src && cp -r $(METAL_SRC)/rtl $(METAL_EQUIV_BAD_DIR)/src/
	@patch -d $(METAL_EQUIV_BAD_DIR)/src -p1 --quiet --no-backup-if-mismatch < $(METAL_EQUIV_BAD_PATCH) \
	  && ! cmp -s $(METAL_SRC)/rtl/csb_regs.sv $(METAL_EQUIV_BAD_DIR)/src/rtl/csb_regs.sv \
	  || { echo "metal-equiv-bad: FAIL: the bad input did not apply"; exit 1; }
	@diff $(METAL_SRC)/rtl/csb_regs.sv $(METAL_EQUIV_BAD_DIR)/src/rtl/csb_regs.sv | sed 's/^/metal-equiv-bad:   /'
	@if $(MAKE) --no-print-directory metal-equiv METAL_EQUIV_SRC=$(METAL_EQUIV_BAD_DIR)/src \
	    METAL_EQUIV_DIR=$(METAL_EQUIV_BAD_DIR)/equiv; then \
	  echo "metal-equiv-bad: FAIL: the bad input passed"; exit 1; fi
	@$(PYTHON) tools/metal_equiv_report.py --name metal-equiv-bad --work $(METAL_EQUIV_BAD_DIR)/equiv \
	    --unequal-at 0x18 --out $(METAL_EQUIV_BAD_DIR)/result.txt
