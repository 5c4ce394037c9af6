# GDS layer XOR of release 2.3 against release 2.2

METAL_CHECKS ?= $(METAL_BUILD)/checks
GDS_XOR_THREADS ?= 4

.PHONY: metal-gds-xor metal-gds-xor-bad

# Release 2.3 against release 2.2, every layer below the first routing metal equal
metal-gds-xor:
	@mkdir -p $(METAL_CHECKS)
	@$(PYTHON) scripts/gds_xor.py $(SPARE_LAYOUT)/final.gds $(METAL_LAYOUT)/final.gds \
	  --settings flow/settings.tcl --threads $(GDS_XOR_THREADS) --report $(METAL_CHECKS)/gds_xor.rst

# XOR on a bad input: a copy of the release 2.3 GDS, or of release 2.2's while 2.3 has none, with one
# clock gate shifted right by one placement site (0.054 um). The target passes only when the XOR
# fails on base layers and every base difference lies where the cell was or is now.
GDS_BAD_DIR = $(METAL_BUILD)/gds_bad
GDS_BAD_CELL := u_align.u_aligned_gate.u_icg
GDS_BAD_SHIFT := 0.054

define GDS_SHIFT_SCRIPT
import os
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.top_cell()
name = os.environ["GDS_CELL"]
shift = float(os.environ["GDS_SHIFT"])
found = [inst for inst in top.each_inst() if inst.property(1) == name]
if len(found) != 1:
    print(f"metal-gds-xor-bad: {len(found)} instances named {name} in {os.environ['GDS_IN']}")
    sys.exit(1)
instance = found[0]
box = instance.dbbox()
instance.transform(kdb.DTrans(shift, 0.0))
print(f"metal-gds-xor-bad: shifting {name} ({instance.cell.name}) from x {box.left:.3f} to "
      f"{box.left + shift:.3f} um in {os.environ['GDS_IN']}")
with open(os.environ["GDS_WINDOW"], "w") as window:
    window.write(f"{box.left:.4f} {box.bottom:.4f} {box.right + shift:.4f} {box.top:.4f}\n")
layout.write(os.environ["GDS_OUT"])
print(f"metal-gds-xor-bad: wrote {os.environ['GDS_OUT']}")
endef
export GDS_SHIFT_SCRIPT

metal-gds-xor-bad:
	@rm -rf $(GDS_BAD_DIR) && mkdir -p $(GDS_BAD_DIR)
	@input=$(METAL_LAYOUT)/final.gds; \
	  if [ ! -f $$input ]; then input=$(SPARE_LAYOUT)/final.gds; \
	    echo "metal-gds-xor-bad: no $(METAL_LAYOUT)/final.gds yet, shifting a cell of $$input"; fi; \
	  GDS_IN=$$input GDS_OUT=$(GDS_BAD_DIR)/shifted.gds GDS_WINDOW=$(GDS_BAD_DIR)/window.txt \
	  GDS_CELL='$(GDS_BAD_CELL)' GDS_SHIFT=$(GDS_BAD_SHIFT) $(PYTHON) -c "$$GDS_SHIFT_SCRIPT"
	@$(PYTHON) scripts/gds_xor.py $(SPARE_LAYOUT)/final.gds $(GDS_BAD_DIR)/shifted.gds \
	  --settings flow/settings.tcl --threads $(GDS_XOR_THREADS) --report $(GDS_BAD_DIR)/gds_xor.rst \
	  > $(GDS_BAD_DIR)/gds_xor.log 2>&1; status=$$?; \
	  grep "^gds_xor: FAIL" $(GDS_BAD_DIR)/gds_xor.log; \
	  if [ $$status -eq 0 ]; then echo "metal-gds-xor-bad: FAIL: the XOR passed the shifted cell"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then \
	    echo "metal-gds-xor-bad: FAIL: the XOR stopped with exit $$status, see $(GDS_BAD_DIR)/gds_xor.log"; exit 1; fi; \
	  awk -v window="$$(cat $(GDS_BAD_DIR)/window.txt)" ' \
	    BEGIN { split(window, w, " "); margin = 0.001 } \
	    /^gds_xor: FAIL: .* can.t be classed/ { other++ } \
	    /^gds_xor: FAIL: [0-9]+\/[0-9]+ .*\((base|layout)\): XOR/ { \
	      held++; \
	      if (!match($$0, /within -?[0-9.]+,-?[0-9.]+ to -?[0-9.]+,-?[0-9.]+$$/)) { outside++; next } \
	      corners = substr($$0, RSTART + 7, RLENGTH - 7); gsub(/,| to /, " ", corners); split(corners, c, " "); \
	      if (c[1] < w[1] - margin || c[2] < w[2] - margin || c[3] > w[3] + margin || c[4] > w[4] + margin) outside++ } \
	    END { \
	      printf "metal-gds-xor-bad: %d base layers differ, %d of them outside the cell, %d layers unclassed\n", \
	        held, outside, other; \
	      exit !(held > 0 && outside == 0 && other == 0) }' $(GDS_BAD_DIR)/gds_xor.log \
	  && echo "metal-gds-xor-bad: pass: the XOR fails on the shifted $(GDS_BAD_CELL), as it must" \
	  || { echo "metal-gds-xor-bad: FAIL: the XOR failed for another reason, see $(GDS_BAD_DIR)/gds_xor.log"; exit 1; }
