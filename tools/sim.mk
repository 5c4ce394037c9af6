# Simulation rules

SIM_DESIGN ?= design.json
SIM_TB_DIR ?= tb
SIM_DIR ?= build/bench
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.889
SIM_OTHER_LANES := 6
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))['files']))")
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_BENCH := $(SIM_TB_DIR)/csb_tb.sv
SIM_RUNS := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',').replace('+', '') for p in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))")

# A log passes when its last bench line is BENCH PASS and nothing failed or errored
sim_passed = ! grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" -e "Assertion failed" $(1) \
  && grep "^BENCH " $(1) | tail -1 | grep -qx "BENCH PASS"

.PHONY: model-test cases bench bench-starts bench-poppy bench-lanes powerup-xcheck powerup-xcheck-bad

# Reference model and the vectors it writes
model-test:
	python3 model/csb_model.py --self-test

cases:
	python3 model/gen_cases.py

# Verilator build, with the options of the sign-off bench check and our own cell models
$(SIM_DIR)/verilator/csb_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --build-jobs $(SIM_THREADS) \
	  --top-module csb_tb -Mdir $(SIM_DIR)/verilator -o csb_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/verilator.log 2>&1

bench: $(SIM_DIR)/verilator/csb_tb
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator.$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo +$$run | sed 's/,/ +/g') +verilator+seed+1 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call sim_passed,$$log); then echo "bench: $$run pass ($$took s)"; \
	  else echo "bench: $$run FAIL, see $$log"; status=1; fi; \
	  grep "^FIGURE" $$log || true; \
	done; exit $$status

# Every run again from three random start states and from all ones, as the netlist runs are made
SIM_STARTS := seed1 seed2 seed3 ones

bench-starts: $(SIM_DIR)/verilator/csb_tb
	@status=0; for run in $(SIM_RUNS); do for start in $(SIM_STARTS); do \
	  log=$(SIM_DIR)/verilator.$$run.$$start.log; \
	  case $$start in ones) init="+verilator+rand+reset+1";; \
	    *) init="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; esac; \
	  $< $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) $$init > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "bench-starts: $$run from $$start pass"; \
	  else echo "bench-starts: $$run from $$start FAIL, see $$log"; status=1; fi; \
	done; done; exit $$status

# Poppy, four states, at the design's default lane count
$(SIM_DIR)/poppy/files.f: $(SIM_DESIGN) $(SIM_MODELS)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) > $@

bench-poppy: $(SIM_DIR)/poppy/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/default.$$run.log; \
	  poppy sim -f $< $(SIM_BENCH) --top csb_tb --seed 1 --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "bench-poppy: $$run pass"; \
	  else echo "bench-poppy: $$run FAIL, see $$log"; status=1; fi; \
	done; exit $$status

# Poppy at the other lane count, set by a defparam in a second top that only this rule writes
$(SIM_DIR)/poppy/lanes.sv:
	mkdir -p $(@D)
	printf 'module csb_tb_lanes;\n  defparam csb_tb.dut.UNPACK_LANES = $(SIM_OTHER_LANES);\nendmodule\n' > $@

bench-lanes: $(SIM_DIR)/poppy/files.f $(SIM_DIR)/poppy/lanes.sv
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/lanes$(SIM_OTHER_LANES).$$run.log; \
	  poppy sim -f $< $(SIM_BENCH) $(SIM_DIR)/poppy/lanes.sv --top csb_tb --top csb_tb_lanes \
	    --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "bench-lanes: $$run pass at $(SIM_OTHER_LANES) lanes"; \
	  else echo "bench-lanes: $$run FAIL at $(SIM_OTHER_LANES) lanes, see $$log"; status=1; fi; \
	done; \
	log=$(SIM_DIR)/poppy/lanes$(SIM_OTHER_LANES).test=workload.log; \
	grep "^FIGURE" $$log; \
	awk -v lanes=$(SIM_OTHER_LANES) '/^FIGURE replay_cycles/ {cycles = $$3} /^FIGURE unpack_lanes/ {seen = $$3} \
	  /^FIGURE gather_latency_cycles/ {latency = $$3} \
	  END {scaled = cycles * seen / 12; printf "bench-lanes: %d lanes, replay %d cycles (%.1f at 12 lanes), latency %d\n", seen, cycles, scaled, latency; \
	  exit !(seen == lanes && cycles > 0 && scaled < 4000 && latency <= 8)}' $$log || status=1; \
	exit $$status

# Four-state power-up check of the control outputs, and its failure on a bad sequence
powerup-xcheck: $(SIM_DIR)/poppy/files.f
	poppy sim -f $< $(SIM_TB_DIR)/csb_powerup_tb.sv --top csb_powerup_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/powerup.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/poppy/powerup.log; exit 1; }
	@$(call sim_passed,$(SIM_DIR)/poppy/powerup.log) && echo "powerup-xcheck: pass at $(SIM_PERIOD_NS) ns"

powerup-xcheck-bad: $(SIM_DIR)/poppy/files.f
	@if poppy sim -f $< $(SIM_TB_DIR)/csb_powerup_tb.sv --top csb_powerup_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS) +no_reg_reset \
	  > $(SIM_DIR)/poppy/powerup_bad.log 2>&1; then \
	  echo "powerup-xcheck-bad: a sequence without the register reset passed"; exit 1; \
	else echo "powerup-xcheck-bad: the sequence without the register reset fails, as it must"; fi

# ING_SYMBOLS saturation run, a bench of its own beside the sign-off runs
# Poppy runs it, in about a minute for 215 million edges. Verilator with the bench's options manages
# about 43,000 edges a second on this design, so the same run would take over an hour there.
SATURATION_DIR ?= build/saturation
SATURATION_BENCH := $(SIM_TB_DIR)/csb_saturation_tb.sv
SATURATION_SECONDS ?= 900
SATURATION_BAD ?= +saturation=fffe

.PHONY: saturation saturation-bad saturation-verilator

$(SATURATION_DIR)/files.f: $(SIM_DESIGN) $(SIM_MODELS)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) > $@

saturation: $(SATURATION_DIR)/files.f
	@log=$(SATURATION_DIR)/saturation.log; set -o pipefail; \
	timeout $(SATURATION_SECONDS) poppy sim -f $< $(SATURATION_BENCH) --top csb_saturation_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $$log; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call sim_passed,$$log); then echo "saturation: pass"; \
	else echo "saturation: FAIL, exit $$status, see $$log"; exit 1; fi

# The same bench with a wrong expectation must fail
saturation-bad: $(SATURATION_DIR)/files.f
	@log=$(SATURATION_DIR)/saturation_bad.log; \
	if timeout $(SATURATION_SECONDS) poppy sim -f $< $(SATURATION_BENCH) --top csb_saturation_tb --seed 1 \
	  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +period_ns=$(SIM_PERIOD_NS) \
	  $(SATURATION_BAD) > $$log 2>&1 && $(call sim_passed,$$log); then \
	  echo "saturation-bad: the run with $(SATURATION_BAD) passed"; exit 1; \
	else grep "BENCH FAIL" $$log | head -n 5; echo "saturation-bad: the run with $(SATURATION_BAD) fails, as it must"; fi

# Verilator build with the options of the sign-off bench, to keep the bench portable
$(SATURATION_DIR)/verilator/csb_saturation_tb: $(SIM_RTL) $(SIM_MODELS) $(SATURATION_BENCH)
	mkdir -p $(SATURATION_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --build-jobs $(SIM_THREADS) \
	  --top-module csb_saturation_tb -Mdir $(SATURATION_DIR)/verilator -o csb_saturation_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SATURATION_BENCH) > $(SATURATION_DIR)/verilator.log 2>&1

saturation-verilator: $(SATURATION_DIR)/verilator/csb_saturation_tb
	@log=$(SATURATION_DIR)/verilator.run.log; \
	$< +verilator+seed+1 +period_ns=$(SIM_PERIOD_NS) $(SATURATION_ARGS) 2>&1 | tee $$log; \
	if $(call sim_passed,$$log); then echo "saturation-verilator: pass"; \
	else echo "saturation-verilator: FAIL, see $$log"; exit 1; fi

# One bench run on a copy of the sources with a bad-input patch, which must fail
# BAD_SRC holds rtl/ as the design file names it; the copy's list names the patched files instead.
BAD_SRC ?=
BAD_PATCH ?=
BAD_RUN ?= test=errors
BAD_DIR ?= $(SIM_DIR)/bad/$(basename $(notdir $(BAD_PATCH)))

.PHONY: bench-bad
bench-bad:
	@test -n "$(BAD_SRC)" && test -f "$(BAD_PATCH)" || { echo "bench-bad: FAIL: no sources or no patch"; exit 1; }
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/src && cp -r $(BAD_SRC)/rtl $(BAD_DIR)/src/
	@patch -d $(BAD_DIR)/src -p1 --quiet --no-backup-if-mismatch < $(BAD_PATCH) \
	  || { echo "bench-bad: FAIL: $(BAD_PATCH) did not apply"; exit 1; }
	@if diff -r -q $(BAD_SRC)/rtl $(BAD_DIR)/src/rtl > /dev/null; then \
	  echo "bench-bad: FAIL: $(BAD_PATCH) changed nothing"; exit 1; fi
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) | sed 's|^$(BAD_SRC)/rtl/|$(BAD_DIR)/src/rtl/|' > $(BAD_DIR)/files.f
	@grep -q '^$(BAD_DIR)/src/rtl/' $(BAD_DIR)/files.f || { echo "bench-bad: FAIL: the file list names no copied source"; exit 1; }
	@log=$(BAD_DIR)/run.log; \
	poppy sim -f $(BAD_DIR)/files.f $(SIM_BENCH) --top csb_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  $$(echo +$(BAD_RUN) | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if ! grep -q '^bench: test ' $$log; then echo "bench-bad: FAIL: the run did not start, see $$log"; exit 1; fi; \
	if $(call sim_passed,$$log); then echo "bench-bad: FAIL: run $(BAD_RUN) passed with $(notdir $(BAD_PATCH))"; exit 1; fi; \
	grep -m 1 -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log | cut -c 1-300 | sed 's/^/bench-bad:   /'; \
	echo "bench-bad: run $(BAD_RUN) fails with $(notdir $(BAD_PATCH)), as it must"
