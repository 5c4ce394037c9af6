# Equivalence of the 1.2 GHz grade
# Release 2.0 has no RTL patch of its own, so the grade's netlists are proved against the release 1.1
# RTL. Each rule runs make again with GRADE=1200mhz, which gives the grade's netlist and sources to
# the eqcheck and equiv-placed rules of tools.mk.

GRADE2_SYNTH_NETLIST := $(GRADE2_DIR)/synth/pembina_csb.v
GRADE2_EQ_DIR := $(GRADE2_DIR)/synth/eq
GRADE2_EQ_PLACED_DIR := $(GRADE2_LAYOUT)/eq
GRADE2_SOURCES_DIR := $(GRADE2_DIR)/sources
GRADE2_DESIGN ?= grade/design.json

.PHONY: grade-sources grade-equiv grade-equiv-placed grade-equiv-bad

# Compare the grade's source list and digests with release 1.1's
# A timing patch of the grade's own would end the comparison here, since the grade would then need a
# lockstep simulation against release 1.1 instead of this proof.
grade-sources: eco-src
	@rm -rf $(GRADE2_SOURCES_DIR) && mkdir -p $(GRADE2_SOURCES_DIR)
	@for entry in grade:$(GRADE2_DESIGN) eco:eco/design.json; do \
	  release=$${entry%%:*}; design=$${entry#*:}; \
	  $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"] + design["inc"], sep="\n")' \
	    $$design > $(GRADE2_SOURCES_DIR)/$$release.txt \
	  && xargs -a $(GRADE2_SOURCES_DIR)/$$release.txt sha256sum > $(GRADE2_SOURCES_DIR)/$$release.sha256 \
	  || { echo "grade-sources: FAIL: could not digest the sources of $$design"; exit 1; }; \
	done
	@if ! cmp -s $(GRADE2_SOURCES_DIR)/grade.sha256 $(GRADE2_SOURCES_DIR)/eco.sha256; then \
	  diff $(GRADE2_SOURCES_DIR)/eco.sha256 $(GRADE2_SOURCES_DIR)/grade.sha256 | sed 's/^/grade-sources:   /'; \
	  echo "grade-sources: FAIL: the 2.0 sources differ from the 1.1 sources, so the grade needs a lockstep simulation against 1.1"; \
	  exit 1; \
	fi
	@echo "grade-sources: the 2.0 sources are the 1.1 sources:" \
	  "$$(wc -l < $(GRADE2_SOURCES_DIR)/grade.sha256) files of $(GRADE2_DESIGN) and eco/design.json alike in name and digest" \
	  "($$(sha256sum < $(GRADE2_SOURCES_DIR)/grade.sha256 | cut -c1-12))"

# Synthesized netlist of the grade against the 1.1 RTL
grade-equiv: grade-sources
	@$(GRADE2_MAKE) eqcheck
	@$(PYTHON) tools/eqcheck_report.py --name grade-equiv --report $(GRADE2_EQ_DIR)/report.json

# Placed netlist of the grade, scan stitched, against the 1.1 RTL
grade-equiv-placed: grade-sources
	@$(GRADE2_MAKE) equiv-placed
	@$(PYTHON) tools/eqcheck_report.py --name grade-equiv-placed --report $(GRADE2_EQ_PLACED_DIR)/report.json

# Bad input: the 1.1 RTL with commit_counts registered once more in the gather sequencer
# A gather that waits at the commit frontier then issues one edge later. The grade's netlist is made
# first and then kept by -o, because the inner make, given the bad file list, would otherwise
# synthesize the bad RTL into it. The checker finds no trace of this change at a port and ends
# without an answer, so the run counts as failed as it must only where the added register is the one
# register of the reference without a partner.
GRADE2_BAD_DIR := $(GRADE2_DIR)/equiv_bad
GRADE2_BAD_GATHER := $(GRADE2_BAD_DIR)/rtl/csb_gather_seq.sv
GRADE2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE2_DESIGN)"))["files"]))')
GRADE2_BAD_FILES = $(patsubst $(ECO_SRC)/rtl/%,$(GRADE2_BAD_DIR)/rtl/%,$(GRADE2_RTL_FILES))

grade-equiv-bad: grade-sources
	@$(GRADE2_MAKE) synth
	@rm -rf $(GRADE2_BAD_DIR) && mkdir -p $(GRADE2_BAD_DIR) && cp -r $(ECO_SRC)/rtl $(GRADE2_BAD_DIR)/
	@test -z "$(filter-out $(GRADE2_BAD_DIR)/rtl/%,$(GRADE2_BAD_FILES))" \
	  || { echo "grade-equiv-bad: FAIL: sources outside $(ECO_SRC)/rtl: $(filter-out $(GRADE2_BAD_DIR)/rtl/%,$(GRADE2_BAD_FILES))"; exit 1; }
	@sed -i -e 's/head_committed_count = commit_counts\[/head_committed_count = commit_counts_late[/' \
	  -e '/^  logic \[8:0\]  head_committed_count;$$/a\  logic [$$bits(commit_counts)-1:0] commit_counts_late;\n\n  always_ff @(posedge clk) begin\n    commit_counts_late <= commit_counts;\n  end\n' \
	  $(GRADE2_BAD_GATHER)
	@test "$$(grep -c 'commit_counts_late' $(GRADE2_BAD_GATHER))" -eq 3 \
	  && ! grep -q 'head_committed_count = commit_counts\[' $(GRADE2_BAD_GATHER) \
	  || { echo "grade-equiv-bad: FAIL: the late commit_counts register did not apply"; exit 1; }
	@diff $(ECO_SRC)/rtl/csb_gather_seq.sv $(GRADE2_BAD_GATHER) | sed 's/^/grade-equiv-bad:   /'
	@echo "grade-equiv-bad: proving the unchanged $(GRADE2_SYNTH_NETLIST) against $(GRADE2_BAD_DIR)/rtl"
	@$(GRADE2_MAKE) eqcheck -o $(GRADE2_SYNTH_NETLIST) RTL_FILES="$(GRADE2_BAD_FILES)" EQ_DIR=$(GRADE2_BAD_DIR)/eq; \
	  echo "grade-equiv-bad: the equivalence rule ended with make status $$?"
	@$(PYTHON) tools/eqcheck_report.py --name grade-equiv-bad --expect unequal --report $(GRADE2_BAD_DIR)/eq/report.json \
	  --changed u_gather_seq.commit_counts_late
