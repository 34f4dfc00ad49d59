# Memory clock pins on the final database: slew at the typical corner
# against 60 ps, and the arrival at the slow corner

MACRO_CLOCKS := $(FLOW_BUILD)/reports/macro_clocks

.PHONY: macro-clocks macro-clocks-bad

macro-clocks: route
	mkdir -p $(MACRO_CLOCKS)
	for corner in tt ss; do \
	  env MACRO_CLOCKS_ODB=$(FLOW_BUILD)/6_final.odb MACRO_CLOCKS_CORNER=$$corner \
	    MACRO_CLOCKS_REPORT=$(MACRO_CLOCKS)/$$corner.txt $(OPENROAD) scripts/macro_clocks.tcl || exit 1; \
	done

# The same check with one memory gate swapped for ICGx1 must fail
macro-clocks-bad: route
	mkdir -p $(MACRO_CLOCKS)
	if env MACRO_CLOCKS_ODB=$(FLOW_BUILD)/6_final.odb MACRO_CLOCKS_CORNER=tt MACRO_CLOCKS_BAD=1 \
	    MACRO_CLOCKS_REPORT=$(MACRO_CLOCKS)/tt_bad.txt $(OPENROAD) scripts/macro_clocks.tcl; then \
	  echo "MACRO CLOCKS BAD FAIL: the check passed with an ICGx1 on a memory clock pin"; exit 1; \
	else \
	  echo "MACRO CLOCKS BAD PASS: the check failed with an ICGx1 on a memory clock pin"; \
	fi
