# Memory clock gating bench

# The bench runs on the checkout's RTL, and on two copies that each tie the
# enable of one memory gate: held open, which the locked testbench cannot see
# at the ports, and held shut. Each copy must fail with only that gate's pins
# named.
MEM_CLOCK_BUILD ?= build/mem_clock
MEM_CLOCK_OPEN_FILE ?= rvd_ram_slice.sv
MEM_CLOCK_OPEN_GATE ?= u_gate
MEM_CLOCK_OPEN_PINS ?= u_mosaic.g_buffer
MEM_CLOCK_SHUT_FILE ?= rvd_ram_coef.sv
MEM_CLOCK_SHUT_GATE ?= u_read_gate
MEM_CLOCK_SHUT_PINS ?= u_coef.u_ram.u_macro.rclk

.PHONY: mem-clock-bench mem-clock-bench-bad

mem-clock-bench:
	MEM_CLOCK_BUILD=$(MEM_CLOCK_BUILD)/rtl scripts/mem_clock_bench.sh

# $(call mem_clock_bad,COPY,FILE,GATE,VALUE,PINS) ties the enable of GATE in
# a copy of rtl/FILE to VALUE and expects the bench to fail at PINS alone
define mem_clock_bad
	rm -rf $(MEM_CLOCK_BUILD)/$(1)
	mkdir -p $(MEM_CLOCK_BUILD)/$(1)
	cp -r rtl $(MEM_CLOCK_BUILD)/$(1)/rtl
	@awk -v gate='$(3)' -v value="$(4)" ' \
	  $$1 == "rvd_ram_clock_gate" && $$2 == gate { inside = 1 } \
	  inside && $$1 == ".enable" { sub(/\(.*\)/, "(" value ")"); tied++ } \
	  inside && $$1 == ");" { inside = 0 } \
	  { print } \
	  END { if (tied != 1) { print "mem-clock-bench-bad: $(1): " tied + 0 " enables of $(3) tied, not one" > "/dev/stderr"; exit 1 } }' \
	  rtl/$(2) > $(MEM_CLOCK_BUILD)/$(1)/rtl/$(2)
	@diff rtl/$(2) $(MEM_CLOCK_BUILD)/$(1)/rtl/$(2) | sed -n 's/^> */mem-clock-bench-bad: $(1): $(3) in $(2) now has /p'
	@echo "mem-clock-bench-bad: $(1): running the bench on $(MEM_CLOCK_BUILD)/$(1)/rtl"
	@if MEM_CLOCK_BUILD=$(MEM_CLOCK_BUILD)/$(1)/build scripts/mem_clock_bench.sh $(MEM_CLOCK_BUILD)/$(1)/rtl \
	    > $(MEM_CLOCK_BUILD)/$(1)/bench.txt 2>&1; then \
	  cat $(MEM_CLOCK_BUILD)/$(1)/bench.txt; echo "mem-clock-bench-bad: FAIL: the bench passed the copy with $(3) tied to $(4)"; exit 1; \
	fi
	@grep -E ': (PASS|FAIL) in |^mem_clock_bench: test=workload: |^MEM CLOCK BENCH ' $(MEM_CLOCK_BUILD)/$(1)/bench.txt \
	  | sed 's/^/mem-clock-bench-bad: $(1): /'
	@pins=$$(grep -h '^mem_clock: failed pin ' $(MEM_CLOCK_BUILD)/$(1)/build/run.*.log | cut -d' ' -f4 | tr -d : | sort -u); \
	  test -n "$$pins" || { echo "mem-clock-bench-bad: FAIL: $(1): the bench named no failing pin"; exit 1; }; \
	  others=$$(echo "$$pins" | grep -v -F '$(5)'); \
	  test -z "$$others" || { echo "mem-clock-bench-bad: FAIL: $(1): pins of other gates failed:" $$others; exit 1; }; \
	  echo "mem-clock-bench-bad: $(1): the bench failed at $$(echo "$$pins" | wc -l) pins, all of $(3) in $(2)"
endef

mem-clock-bench-bad:
	$(call mem_clock_bad,open,$(MEM_CLOCK_OPEN_FILE),$(MEM_CLOCK_OPEN_GATE),1'b1,$(MEM_CLOCK_OPEN_PINS))
	$(call mem_clock_bad,shut,$(MEM_CLOCK_SHUT_FILE),$(MEM_CLOCK_SHUT_GATE),1'b0,$(MEM_CLOCK_SHUT_PINS))
	@echo "mem-clock-bench-bad: PASS: the bench failed on the copy with a gate held open and on the copy with a gate held shut"
