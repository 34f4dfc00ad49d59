# Spare cells

# The final database's spare cells against the plan in flow/mannar_rvd/spares.tcl
# and spare_sites.tcl. SPARE_CELLS_USED lists the spares that an ECO has used,
# as names or as a file of names. A database other than the flow's skips the flow.
SPARE_CELLS_ODB ?= $(FLOW_BUILD)/6_final.odb
SPARE_CELLS_USED ?=
SPARE_CELLS_BAD ?= $(FLOW_BUILD)/spare_cells_bad
SPARE_CELLS_FLOW = $(if $(filter $(FLOW_BUILD)/6_final.odb,$(SPARE_CELLS_ODB)),route)
SPARE_CELLS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: spare-cells spare-cells-bad

spare-cells: $(SPARE_CELLS_FLOW)
	env SPARE_CELLS_ODB=$(SPARE_CELLS_ODB) SPARE_CELLS_USED="$(SPARE_CELLS_USED)" \
	  $(SPARE_CELLS_OPENROAD) scripts/spare_cells.tcl

# The check seen to fail: a copy of the database with its last cluster removed
# and a spare input of its first left floating, which the check must fail
# with both named
spare-cells-bad: $(SPARE_CELLS_FLOW)
	rm -rf $(SPARE_CELLS_BAD)
	mkdir -p $(SPARE_CELLS_BAD)
	env SPARE_CELLS_ODB=$(SPARE_CELLS_ODB) SPARE_CELLS_BAD=$(SPARE_CELLS_BAD) $(SPARE_CELLS_OPENROAD) scripts/spare_cells_bad.tcl
	@if env SPARE_CELLS_ODB=$(SPARE_CELLS_BAD)/spare_cells_bad.odb SPARE_CELLS_REPORT=$(SPARE_CELLS_BAD)/spare_cells.txt \
	    $(SPARE_CELLS_OPENROAD) scripts/spare_cells.tcl; then \
	  echo "spare-cells-bad: FAIL: the check passed the bad copy"; exit 1; \
	fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(SPARE_CELLS_BAD)/spare_cells.txt || { echo "spare-cells-bad: FAIL: the check did not report '$$line'"; exit 1; }; \
	  echo "spare-cells-bad: the check reported '$$line'"; \
	done < $(SPARE_CELLS_BAD)/expected.txt
	@echo "spare-cells-bad: PASS: the check failed the bad copy"
