# Simulator rule of the scan shift check

SCAN_DIR ?= build/checks/scan
SCAN_SIM_THREADS ?= 2

# Run the shift bench on the layout netlist in four states, with the cell models untimed. The exit
# code is kept for the judging step, which fails a run that left no code.
.PHONY: scan-shift-sim
scan-shift-sim:
	@echo "scan_shift: simulating $(SCAN_DIR)/files.f"
	@rm -f $(SCAN_DIR)/sim.rc
	@poppy sim -f $(SCAN_DIR)/files.f --top csb_scan_tb --timescale 1ns/1ps -nospecify --seed 1 \
	  --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) $$(cat $(SCAN_DIR)/plusargs.txt) \
	  > $(SCAN_DIR)/sim.log 2>&1; echo $$? > $(SCAN_DIR)/sim.rc
	@grep -h -e "^scan: chain" -e "^SCAN" $(SCAN_DIR)/sim.log || tail -n 20 $(SCAN_DIR)/sim.log
