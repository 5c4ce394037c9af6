# Memory clock edge count of release 2.1

EDGES_SRC ?= $(LP_SRC)
EDGES_DIR ?= $(LP_DIR)/edges
EDGES_BAD_DIR := $(LP_DIR)/edges_bad
EDGES_BAD_PATCH := lp/bad_input/gate_enable_late.patch
EDGES_COUNTER := lp/edge_count.sv
EDGES_THREADS := 4
EDGES_SECONDS ?= 900
EDGES_RTL = $(patsubst $(LP_SRC)/%,$(EDGES_SRC)/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('lp/design.json'))['files']))"))
EDGES_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('lp/design.json'))['bench']['files']))")

# The workload run and the random runs of the sign-off bench list, as test=random,seed=1,period_ns=0.833
EDGES_RUNS = $(shell $(PYTHON) -c "import json; runs = json.load(open('lp/design.json'))['bench']['plusargs']; \
  print(' '.join(r.replace(' ', ',').replace('+', '') for r in runs if r.split()[0] in ('+test=workload', '+test=random')))")

.PHONY: lp-edges lp-edges-bad

# Poppy in four states, with a counter bound to each memory wrapper, one run at a time
lp-edges: $(LP_PATCHED)
	@runs="$(EDGES_RUNS)"; set -- $$runs; \
	test $$# -eq 3 || { echo "lp-edges: expected the workload run and two random runs in lp/design.json, found: $$runs"; exit 1; }
	@mkdir -p $(EDGES_DIR) && rm -f $(EDGES_DIR)/*.log $(EDGES_DIR)/*.exit $(EDGES_DIR)/*.seconds $(EDGES_DIR)/*.bench \
	  $(EDGES_DIR)/edge_count.rst
	@printf '%s\n' $(EDGES_RTL) $(SIM_MODELS) > $(EDGES_DIR)/files.f
	@names=""; for run in $(EDGES_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^test=//' -e 's/,period_ns=[^,]*//' -e 's/,seed=/_seed/'); \
	  names="$$names $$name"; \
	  echo "lp-edges: $$name (+$$(echo $$run | sed 's/,/ +/g')) on $(EDGES_SRC)"; \
	  start=$$(date +%s.%N); \
	  timeout $(EDGES_SECONDS) poppy sim -f $(EDGES_DIR)/files.f $(EDGES_BENCH) $(EDGES_COUNTER) --top csb_tb --seed 1 \
	    --timescale 1ns/1ps --threads $(EDGES_THREADS) --build-threads $(EDGES_THREADS) \
	    $$(echo +$$run | sed 's/,/ +/g') > $(EDGES_DIR)/$$name.log 2>&1; \
	  echo $$? > $(EDGES_DIR)/$$name.exit; \
	  echo "$$(date +%s.%N) - $$start" | bc > $(EDGES_DIR)/$$name.seconds; \
	  if $(call sim_passed,$(EDGES_DIR)/$$name.log); then echo pass; else echo fail; fi > $(EDGES_DIR)/$$name.bench; \
	done; \
	$(PYTHON) scripts/edge_count.py --dir $(EDGES_DIR) $$names

# Bad input: the bank clock gate takes select a cycle late, so its edges must miss the accesses
lp-edges-bad: $(LP_PATCHED)
	@rm -rf $(EDGES_BAD_DIR) && mkdir -p $(EDGES_BAD_DIR)/src && cp -r $(LP_SRC)/rtl $(EDGES_BAD_DIR)/src/
	@patch -d $(EDGES_BAD_DIR)/src -p1 --quiet --no-backup-if-mismatch < $(EDGES_BAD_PATCH) \
	  || { echo "lp-edges-bad: $(EDGES_BAD_PATCH) did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory lp-edges EDGES_SRC=$(EDGES_BAD_DIR)/src EDGES_DIR=$(EDGES_BAD_DIR) \
	  > $(EDGES_BAD_DIR)/edge_count.out 2>&1; then \
	  cat $(EDGES_BAD_DIR)/edge_count.out; echo "lp-edges-bad: the late gate enable passed the edge count"; exit 1; fi
	@grep -q -E ': FAIL .*(accesses without a pin edge|pin edges without an access)' $(EDGES_BAD_DIR)/edge_count.out \
	  || { cat $(EDGES_BAD_DIR)/edge_count.out; echo "lp-edges-bad: the edge count failed, but not on a missing or extra edge"; exit 1; }
	@awk '/^edge count: [^ ]*: [0-9]+ ports/ || /^edge count: FAIL in/ || (/: FAIL / && shown[$$3]++ < 6) \
	  || (/as it happened/ && first[$$3]++ < 1)' \
	  $(EDGES_BAD_DIR)/edge_count.out
	@echo "lp-edges-bad: the edge count fails on the late gate enable, as it must"
