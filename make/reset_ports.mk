# Reset pins to their handshake outputs on the final database, timed through
# the reset synchronizers' asynchronous set arcs against the functional bounds

RESET_PORTS_INPUTS := RESET_PORTS_ODB=$(FLOW_BUILD)/6_final.odb \
  RESET_PORTS_SPEF_SS=$(FLOW_BUILD)/6_final.ss.spef RESET_PORTS_SPEF_FF=$(FLOW_BUILD)/6_final.ff.spef

.PHONY: reset-ports reset-ports-bad

reset-ports: route
	mkdir -p $(FLOW_BUILD)/reports
	env $(RESET_PORTS_INPUTS) RESET_PORTS_REPORT=$(FLOW_BUILD)/reports/reset_ports.txt \
	  $(OPENROAD) scripts/reset_ports.tcl

# The same check must fail, and for the expected reason, with the set and
# clear arcs left disabled (no path is found) and with each bound cut to half
# its clock period (the paths exceed it)
reset-ports-bad: route
	mkdir -p $(FLOW_BUILD)/reports
	for bad in arcs bound; do \
	  case $$bad in \
	    arcs) reason="FAIL no path from";; \
	    bound) reason="below zero";; \
	  esac; \
	  log=$(FLOW_BUILD)/reports/reset_ports_bad_$$bad.log; \
	  env $(RESET_PORTS_INPUTS) RESET_PORTS_BAD=$$bad RESET_PORTS_REPORT=$(FLOW_BUILD)/reports/reset_ports_bad_$$bad.txt \
	    $(OPENROAD) scripts/reset_ports.tcl > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 0 ]; then \
	    echo "RESET PORTS BAD FAIL: the check passed with RESET_PORTS_BAD=$$bad"; exit 1; \
	  fi; \
	  if ! grep -q "^RESET PORTS FAIL" $$log || ! grep -q "^reset_ports: .*$$reason" $$log; then \
	    echo "RESET PORTS BAD FAIL: the check stopped with RESET_PORTS_BAD=$$bad, but not on '$$reason'"; exit 1; \
	  fi; \
	  echo "RESET PORTS BAD PASS: the check failed on '$$reason' with RESET_PORTS_BAD=$$bad"; \
	done
