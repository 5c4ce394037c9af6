# Spare and scan checks of release 2.3

METAL_DEF ?= $(METAL_LAYOUT)/final.def
METAL_BINDING ?= $(METAL_LAYOUT)/binding.tsv
METAL_CHAINS ?= $(METAL_LAYOUT)/scan_chains.txt
METAL_CHECKS ?= $(METAL_BUILD)/checks
METAL_SYNTH_NETLIST ?= build/release_2_1/synth/pembina_csb.v
METAL_FLOORPLAN_SETTINGS := flow/settings.tcl grade/settings.tcl lp/settings.tcl

.PHONY: metal-spare-report metal-spare-report-bad metal-floorplan-bad-chain

# Used spares against the binding table, unused spares under release 2.2's rules, and the spares left
metal-spare-report:
	@mkdir -p $(METAL_CHECKS)
	@$(PYTHON) scripts/spare_report.py --def $(METAL_DEF) --settings flow/settings.tcl --binding $(METAL_BINDING) \
	  --report $(METAL_CHECKS)/spare_report.rst --map $(METAL_CHECKS)/spare_map.txt

# Spare report on a bad input: a copy of the layout in which the flop bound to the cause register
# hangs on a clk_reg leaf. The leaf is the first clk_reg leaf of the release 2.2 spare map that the
# binding step wrote, since release 2.3 keeps every leaf. The target passes only when the report
# fails on that flop's clock.
METAL_SPARE_BAD_DIR ?= $(METAL_BUILD)/spare_bad
METAL_BAD_REGISTER := u_ingest.ing_cause[
METAL_BAD_LEAF_MAP ?= $(METAL_PLAN)/spare_map_2_2.txt

metal-spare-report-bad:
	@rm -rf $(METAL_SPARE_BAD_DIR) && mkdir -p $(METAL_SPARE_BAD_DIR)
	@flop=$$(REGISTER='$(METAL_BAD_REGISTER)' awk -F '\t' '!/^#/ && $$1 != "patch_cell" && index($$6, ENVIRON["REGISTER"]) == 1 { print $$3; exit }' $(METAL_BINDING)); \
	  leaf=$$(awk '!/^#/ && $$8 == "clk_reg" { print $$7; exit }' $(METAL_BAD_LEAF_MAP)); \
	  if [ -z "$$flop" ] || [ -z "$$leaf" ]; then \
	    echo "metal-spare-report-bad: FAIL: no flop bound to $(METAL_BAD_REGISTER)*] in $(METAL_BINDING) or no clk_reg leaf in $(METAL_BAD_LEAF_MAP)"; exit 1; \
	  fi; \
	  FLOP=$$flop LEAF=$$leaf awk ' \
	    BEGIN { pin = "( " ENVIRON["FLOP"] " CLK )"; leaf = ENVIRON["LEAF"] } \
	    /^NETS / { section = "nets" } \
	    /^END NETS/ { section = "" } \
	    section == "nets" && $$1 == "-" { net = $$2 } \
	    section == "nets" && (i = index($$0, pin)) > 0 { \
	      $$0 = substr($$0, 1, i - 1) substr($$0, i + length(pin) + 1); removed++; from = net } \
	    section == "nets" && $$1 == "-" && $$2 == leaf { \
	      i = index($$0, "- " leaf " "); \
	      $$0 = substr($$0, 1, i + length(leaf) + 2) pin " " substr($$0, i + length(leaf) + 3); joined++ } \
	    { print } \
	    END { \
	      if (removed != 1 || joined != 1) { print "metal-spare-report-bad: FAIL: found the clock pin " removed + 0 " times and the leaf " joined + 0 " times" > "/dev/stderr"; exit 1 } \
	      print "metal-spare-report-bad: moving " pin " from " from " to the clk_reg leaf " leaf > "/dev/stderr" }' \
	    $(METAL_DEF) > $(METAL_SPARE_BAD_DIR)/final.def || exit 1; \
	  $(PYTHON) scripts/spare_report.py --def $(METAL_SPARE_BAD_DIR)/final.def --settings flow/settings.tcl \
	    --binding $(METAL_BINDING) > $(METAL_SPARE_BAD_DIR)/spare_report.log 2>&1; status=$$?; \
	  grep "FAIL" $(METAL_SPARE_BAD_DIR)/spare_report.log; \
	  if [ $$status -eq 0 ]; then echo "metal-spare-report-bad: FAIL: the layout with $$flop on $$leaf passed"; exit 1; fi; \
	  if grep -F "FAIL: $$flop holds " $(METAL_SPARE_BAD_DIR)/spare_report.log | grep -q "ends at clk_reg"; then \
	    echo "metal-spare-report-bad: pass: the layout with $$flop on the clk_reg leaf $$leaf fails, as it must"; \
	  else \
	    echo "metal-spare-report-bad: FAIL: the report failed without naming the clock of $$flop, see $(METAL_SPARE_BAD_DIR)/spare_report.log"; exit 1; \
	  fi

# Floorplan and scan check on a bad input: a copy of the layout with the first bound spare flop taken
# off its chain. The next flop's SI moves onto the spare flop's SI net, and the spare flop's SI is
# left open. The chain then runs one flop short, so the chain lengths disagree with the chain file as
# well. The target passes only when the check names the spare flop off its chain.
METAL_CHAIN_BAD_DIR ?= $(METAL_BUILD)/chain_bad

metal-floorplan-bad-chain:
	@test -f $(METAL_CHAINS) || { echo "metal-floorplan-bad-chain: FAIL: no chain file $(METAL_CHAINS)"; exit 1; }
	@rm -rf $(METAL_CHAIN_BAD_DIR) && mkdir -p $(METAL_CHAIN_BAD_DIR)
	@flop=$$(awk -F '\t' '!/^#/ && $$1 != "patch_cell" && $$6 != "-" && $$6 != "" { print $$3; exit }' $(METAL_BINDING)); \
	  if [ -z "$$flop" ]; then echo "metal-floorplan-bad-chain: FAIL: no bound flop in $(METAL_BINDING)"; exit 1; fi; \
	  FLOP=$$flop awk ' \
	    BEGIN { flop = ENVIRON["FLOP"] } \
	    FNR == 1 { pass++ } \
	    /^NETS / { section = "nets" } \
	    /^END NETS/ { section = "" } \
	    section == "nets" && $$1 == "-" { net = $$2 } \
	    pass == 1 && section == "nets" { \
	      for (k = 1; k + 3 <= NF; k++) if ($$k == "(" && $$(k + 3) == ")") { \
	        if ($$(k + 1) == flop && $$(k + 2) == "SI") before_net = net; \
	        if ($$(k + 1) == flop && $$(k + 2) == "QN") after_net = net; \
	        if ($$(k + 2) == "SI") { inputs[net]++; reader[net] = $$(k + 1) } } \
	      next } \
	    pass == 1 { next } \
	    pass == 2 && !ready { \
	      ready = 1; \
	      if (before_net == "" || after_net == "" || inputs[after_net] != 1) { \
	        print "metal-floorplan-bad-chain: FAIL: " flop " has no single-load chain link" > "/dev/stderr"; failed = 1; exit 1 } \
	      after = reader[after_net]; removed_pin = "( " flop " SI )"; moved_pin = "( " after " SI )"; \
	      print "metal-floorplan-bad-chain: taking " flop " off its chain, " after " SI moves from " after_net " to " before_net > "/dev/stderr" } \
	    section == "nets" && net == before_net && (i = index($$0, removed_pin)) > 0 { \
	      $$0 = substr($$0, 1, i - 1) substr($$0, i + length(removed_pin) + 1); cut++ } \
	    section == "nets" && net == after_net && (i = index($$0, moved_pin)) > 0 { \
	      $$0 = substr($$0, 1, i - 1) substr($$0, i + length(moved_pin) + 1); cut++ } \
	    section == "nets" && $$1 == "-" && $$2 == before_net { \
	      i = index($$0, "- " before_net " "); \
	      if (i == 0) $$0 = $$0 " " moved_pin; \
	      else $$0 = substr($$0, 1, i + length(before_net) + 2) moved_pin " " substr($$0, i + length(before_net) + 3); \
	      joined++ } \
	    { print } \
	    END { if (!failed && (cut != 2 || joined != 1)) { print "metal-floorplan-bad-chain: FAIL: edited " cut + 0 " pins and " joined + 0 " nets" > "/dev/stderr"; exit 1 } }' \
	    $(METAL_DEF) $(METAL_DEF) > $(METAL_CHAIN_BAD_DIR)/final.def || exit 1; \
	  $(PYTHON) scripts/check_floorplan.py --def $(METAL_CHAIN_BAD_DIR)/final.def --settings $(METAL_FLOORPLAN_SETTINGS) \
	    --chains $(METAL_CHAINS) --netlist $(METAL_SYNTH_NETLIST) > $(METAL_CHAIN_BAD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; \
	  grep -e "FAIL" -e "used spare flops" $(METAL_CHAIN_BAD_DIR)/check_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "metal-floorplan-bad-chain: FAIL: the layout with $$flop off its chain passed"; exit 1; fi; \
	  if grep -qF "FAIL: every scan flop is on a chain (1 are not): $$flop" $(METAL_CHAIN_BAD_DIR)/check_floorplan.log; then \
	    echo "metal-floorplan-bad-chain: pass: the layout with $$flop off its chain fails, as it must"; \
	  else \
	    echo "metal-floorplan-bad-chain: FAIL: the check failed for another reason, see $(METAL_CHAIN_BAD_DIR)/check_floorplan.log"; exit 1; \
	  fi
