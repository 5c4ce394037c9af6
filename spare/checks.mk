# Spare cell checks of release 2.2

SPARE_CHECKS := $(SPARE_BUILD)/checks
SPARE_SYNTH_NETLIST := build/release_2_1/synth/pembina_csb.v
SPARE_FLOORPLAN_SETTINGS := flow/settings.tcl grade/settings.tcl lp/settings.tcl
SPARE_CHAINS ?= $(SPARE_LAYOUT)/scan_chains.txt

.PHONY: spare-report spare-report-bad floorplan-bad-chain

# Spare clusters, their ties and clocks, reach and share, with the map for the hand-off
spare-report:
	@mkdir -p $(SPARE_CHECKS)
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_LAYOUT)/final.def --settings flow/settings.tcl \
	  --report $(SPARE_CHECKS)/spare_report.rst --map $(SPARE_CHECKS)/spare_map.txt

# Spare report on a bad input: a copy of the layout in which one spare input is taken off its tie net
# and put on the first register output net of the NETS section. The target passes only when the
# report fails on that pin.
SPARE_BAD_DIR := $(SPARE_BUILD)/spare_bad
SPARE_BAD_CELL := spare_c00_nand0
SPARE_BAD_PIN := A

spare-report-bad:
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@CELL='$(SPARE_BAD_CELL)' PIN='$(SPARE_BAD_PIN)' awk ' \
	  BEGIN { moved = "( " ENVIRON["CELL"] " " ENVIRON["PIN"] " )" } \
	  /^NETS / { section = "nets" } \
	  /^END NETS/ { section = "" } \
	  section == "nets" && $$1 == "-" { net = $$2 } \
	  section == "nets" && (i = index($$0, moved)) > 0 { \
	    $$0 = substr($$0, 1, i - 1) substr($$0, i + length(moved) + 1); removed++; from = net } \
	  section == "nets" && !placed && match($$0, /\( [^ ]+ QN \)/) && substr($$0, RSTART, 8) != "( spare_" { \
	    $$0 = substr($$0, 1, RSTART - 1) moved " " substr($$0, RSTART); placed++; to = net } \
	  { print } \
	  END { \
	    if (removed != 1 || placed != 1) { print "spare-report-bad: the pin was found " removed + 0 " times" > "/dev/stderr"; exit 1 } \
	    print "spare-report-bad: moving " moved " from " from " to " to > "/dev/stderr" }' \
	  $(SPARE_LAYOUT)/final.def > $(SPARE_BAD_DIR)/final.def
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_BAD_DIR)/final.def > $(SPARE_BAD_DIR)/spare_report.log 2>&1; status=$$?; \
	  grep -F "FAIL: $(SPARE_BAD_CELL) pin $(SPARE_BAD_PIN) " $(SPARE_BAD_DIR)/spare_report.log; \
	  if [ $$status -eq 0 ]; then echo "spare-report-bad: the layout with $(SPARE_BAD_CELL) $(SPARE_BAD_PIN) off its tie net passed"; exit 1; fi; \
	  if grep -qF "FAIL: $(SPARE_BAD_CELL) pin $(SPARE_BAD_PIN) " $(SPARE_BAD_DIR)/spare_report.log; then \
	    echo "spare-report-bad: the layout with $(SPARE_BAD_CELL) $(SPARE_BAD_PIN) off its tie net fails, as it must"; \
	  else \
	    echo "spare-report-bad: the report failed without naming $(SPARE_BAD_CELL) pin $(SPARE_BAD_PIN), see $(SPARE_BAD_DIR)/spare_report.log"; exit 1; \
	  fi

# Floorplan and scan check on a bad input: a copy of the layout with one register taken off its chain.
# The next register's SI is moved onto the removed register's SI net, and the removed register's SI is
# left open. The register is the first one, in the order of the NETS section, whose SI net and QN net
# each carry a single scan input.
CHAIN_BAD_DIR := $(SPARE_BUILD)/chain_bad

floorplan-bad-chain:
	@test -f $(SPARE_CHAINS) || { echo "floorplan-bad-chain: FAIL: no chain file $(SPARE_CHAINS)"; exit 1; }
	@rm -rf $(CHAIN_BAD_DIR) && mkdir -p $(CHAIN_BAD_DIR)
	@awk ' \
	  FNR == 1 { pass++ } \
	  /^NETS / { section = "nets" } \
	  /^END NETS/ { section = "" } \
	  section == "nets" && $$1 == "-" { net = $$2 } \
	  pass == 1 && section == "nets" { \
	    for (k = 1; k + 3 <= NF; k++) if ($$k == "(" && $$(k + 3) == ")" && $$(k + 1) !~ /^spare_/) { \
	      if ($$(k + 2) == "SI") { scan_in[$$(k + 1)] = net; inputs[net]++; reader[net] = $$(k + 1) } \
	      if ($$(k + 2) == "QN") { output[$$(k + 1)] = net; if (!(($$(k + 1)) in seen)) { order[++count] = $$(k + 1); seen[$$(k + 1)] = 1 } } } \
	    next } \
	  pass == 1 { next } \
	  pass == 2 && register == "" { \
	    for (k = 1; k <= count && register == ""; k++) { \
	      r = order[k]; \
	      if ((r in scan_in) && (r in output) && inputs[scan_in[r]] == 1 && inputs[output[r]] == 1) register = r } \
	    if (register == "") { print "floorplan-bad-chain: no register with a single-load chain link" > "/dev/stderr"; exit 1 } \
	    after = reader[output[register]]; before_net = scan_in[register]; after_net = output[register]; \
	    removed_pin = "( " register " SI )"; moved_pin = "( " after " SI )"; \
	    print "floorplan-bad-chain: taking " register " off its chain, " after " SI moves from " after_net " to " before_net > "/dev/stderr" } \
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
	  END { if (cut != 2 || joined != 1) { print "floorplan-bad-chain: edited " cut + 0 " pins and " joined + 0 " nets" > "/dev/stderr"; exit 1 } }' \
	  $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.def > $(CHAIN_BAD_DIR)/final.def
	@$(PYTHON) scripts/check_floorplan.py --def $(CHAIN_BAD_DIR)/final.def --settings $(SPARE_FLOORPLAN_SETTINGS) \
	  --chains $(SPARE_CHAINS) --netlist $(SPARE_SYNTH_NETLIST) > $(CHAIN_BAD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; \
	  grep "FAIL" $(CHAIN_BAD_DIR)/check_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan-bad-chain: the layout with a register off its chain passed"; exit 1; fi; \
	  if grep -qF "FAIL: every scan flop is on a chain (1 are not)" $(CHAIN_BAD_DIR)/check_floorplan.log && \
	    grep -q "^check_floorplan: [0-9]* checks failed" $(CHAIN_BAD_DIR)/check_floorplan.log; then \
	    echo "floorplan-bad-chain: the layout with a register off its chain fails, as it must"; \
	  else \
	    echo "floorplan-bad-chain: the check failed for another reason, see $(CHAIN_BAD_DIR)/check_floorplan.log"; exit 1; \
	  fi
