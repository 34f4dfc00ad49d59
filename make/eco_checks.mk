# Checks of a changed design in its ECO copy

# RTL stand-in: sign-off's own rtl check, on a copy of the changed database
# without the spare flops that the change left unused, since those defeat
# the check's pairing of registers (signoff/pending). The spare flops that
# the edit names are kept, and the removal stops on any instance that is not
# an unused spare flop.
STANDIN_DIR := build/standin
STANDIN_CONFIG := signoff/mannar_rvd_standin.toml
STANDIN_REQUEST ?= spare_*_flop_*
STANDIN_KEEP ?= $(sort $(shell cat $(ECO_COPY)/eco/$(ECO)/edit.tcl $(ECO_COPY)/$(ECO_FLOW)/reports/metal_eco_spares.txt 2>/dev/null \
  | grep -o 'spare_[0-9]*_flop_[0-9]*'))
STANDIN_SIGNOFF_JOBS ?= 4
# The bad request: every spare flop, none kept, and the APB error flop
STANDIN_BAD_REQUEST ?= spare_*_flop_* apb_pslverr*
STANDIN_BAD_DIR := build/standin_bad

.PHONY: eco-rtl-standin eco-rtl-standin-bad eco-spare-cells eco-spare-cells-bad

eco-rtl-standin:
	@test -n "$(ECO)" || { echo "eco-rtl-standin: give the change as ECO=NAME"; exit 1; }
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.odb || { echo "eco-rtl-standin: run make eco ECO=$(ECO) first"; exit 1; }
	rm -rf $(ECO_COPY)/$(STANDIN_DIR)
	mkdir -p $(ECO_COPY)/$(STANDIN_DIR)
	cp $(ECO_COPY)/$(ECO_FLOW)/6_final.odb $(ECO_COPY)/$(STANDIN_DIR)/changed.odb
	cp $(STANDIN_CONFIG) $(ECO_COPY)/signoff/
	cd $(ECO_COPY) && env REMOVE_FLOPS_ODB=$(STANDIN_DIR)/changed.odb REMOVE_FLOPS_REQUEST='$(STANDIN_REQUEST)' \
	  REMOVE_FLOPS_KEEP='$(STANDIN_KEEP)' REMOVE_FLOPS_DIR=$(STANDIN_DIR) $(ECO_OPENROAD) $(abspath scripts/remove_spare_flops.tcl)
	cd $(ECO_COPY) && signoff run $(STANDIN_CONFIG) -j $(STANDIN_SIGNOFF_JOBS) --only rtl --out $(STANDIN_DIR)/signoff \
	  | tee $(STANDIN_DIR)/signoff.log
	@cd $(ECO_COPY)/$(STANDIN_DIR) && python3 -c 'import json, re, sys; rtl = json.load(open("signoff/report.json"))["checks"].get("rtl", {}); \
	  [print("  %-10s %s" % (item["name"], item["text"])) for item in rtl.get("items", [])]; \
	  status = rtl.get("status", "not run"); \
	  removal = re.search(r"DONE: (\d+ spare flops removed, \d+ left)", open("remove_spare_flops.txt").read()).group(1); \
	  print("eco-rtl-standin: %s: sign-off rtl check %s on the stand-in of $(ECO) (%s)" % ("PASS" if status == "pass" else "FAIL", status, removal)); \
	  sys.exit(status != "pass")'

# The removal seen to stop: a request that holds more than unused spare flops
# must stop with the APB error flop named, and write no database
eco-rtl-standin-bad:
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.odb || { echo "eco-rtl-standin-bad: run make eco ECO=$(ECO) first"; exit 1; }
	rm -rf $(ECO_COPY)/$(STANDIN_BAD_DIR)
	@if cd $(ECO_COPY) && env REMOVE_FLOPS_ODB=$(ECO_FLOW)/6_final.odb REMOVE_FLOPS_REQUEST='$(STANDIN_BAD_REQUEST)' \
	    REMOVE_FLOPS_DIR=$(STANDIN_BAD_DIR) $(ECO_OPENROAD) $(abspath scripts/remove_spare_flops.tcl); then \
	  echo "eco-rtl-standin-bad: FAIL: the removal took the bad request"; exit 1; \
	fi
	@grep -q '^REMOVE SPARE FLOPS STOP' $(ECO_COPY)/$(STANDIN_BAD_DIR)/remove_spare_flops.txt \
	  && grep -q '^  apb_pslverr.*: not a spare flop$$' $(ECO_COPY)/$(STANDIN_BAD_DIR)/remove_spare_flops.txt \
	  || { echo "eco-rtl-standin-bad: FAIL: the removal did not name the APB error flop"; exit 1; }
	@test ! -e $(ECO_COPY)/$(STANDIN_BAD_DIR)/standin.odb || { echo "eco-rtl-standin-bad: FAIL: a database was written"; exit 1; }
	@echo "eco-rtl-standin-bad: PASS: the removal stopped on the bad request and wrote nothing"

# Spare cells of the changed design: the spares that the change used, and
# the clusters, share and reach of those left
eco-spare-cells:
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.odb || { echo "eco-spare-cells: run make eco ECO=$(ECO) first"; exit 1; }
	cd $(ECO_COPY) && env FLOW_BUILD=$(ECO_FLOW) SPARE_CELLS_CHANGED=1 SPARE_CELLS_ODB=$(ECO_FLOW)/6_final.odb \
	  SPARE_CELLS_USED="$(SPARE_CELLS_USED)" $(SPARE_CELLS_OPENROAD) $(abspath scripts/spare_cells.tcl)

# The same check seen to fail on a bad copy of the changed database
eco-spare-cells-bad:
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.odb || { echo "eco-spare-cells-bad: run make eco ECO=$(ECO) first"; exit 1; }
	SPARE_CELLS_CHANGED=1 $(MAKE) spare-cells-bad SPARE_CELLS_ODB=$(abspath $(ECO_COPY)/$(ECO_FLOW)/6_final.odb) \
	  SPARE_CELLS_BAD=$(abspath $(ECO_COPY)/$(ECO_FLOW)/spare_cells_bad)
