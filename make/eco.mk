# Metal-only ECO

# The change in eco/NAME, applied to a copy of the project in
# build/eco/NAME, with the base build's final database as its start
ECO ?=
ECO_DIR ?= eco/$(ECO)
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/eco
ECO_COPY := $(ECO_BUILD)/$(ECO)
ECO_THREADS := 4
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SIGNOFF_JOBS ?= 8
ECO_SIGNOFF_ARGS ?=
ECO_FLOW := build/flow
METAL_ECO_ROUNDS := 3
METAL_ECO_ROUNDS_LIST := $(shell seq $(METAL_ECO_ROUNDS))

.PHONY: eco eco-copy eco-signoff eco-bench eco-own-checks eco-patch-refusal

# Copy the project's files to $(1), keeping its build folder, and apply the
# change's patches, which may reach rtl/ and tb/ alone
define eco_patched_copy
	@test -n "$(ECO)" || { echo "eco: give the change as ECO=NAME"; exit 1; }
	python3 flow/metal_eco_patches.py $(ECO_DIR)
	mkdir -p $(1)
	find $(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(1)
	mkdir -p $(1)/eco/$(ECO)
	cp $(ECO_DIR)/* $(1)/eco/$(ECO)/
	for part in rtl tb; do \
	  if [[ -f $(ECO_DIR)/$$part.patch ]]; then \
	    echo "eco: applying $$part.patch"; patch -p1 -d $(1) < $(ECO_DIR)/$$part.patch || exit 1; \
	  else \
	    echo "eco: no $$part.patch, $$part stays as released"; \
	  fi; \
	done
endef

# Copy the project's files, the change and the base build's final files
eco-copy:
	@test -f $(ECO_DIR)/edit.tcl || { echo "eco: no $(ECO_DIR)/edit.tcl"; exit 1; }
	python3 flow/metal_eco_patches.py $(ECO_DIR)
	@test -f $(ECO_BASE)/6_final.odb || { echo "eco: no base database $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call eco_patched_copy,$(ECO_COPY))
	# The change's own pending list holds the rows that fail on the changed
	# design, which may differ from the base's
	if [[ -f $(ECO_DIR)/pending ]]; then cp $(ECO_DIR)/pending $(ECO_COPY)/signoff/pending; fi
	mkdir -p $(ECO_COPY)/$(ECO_FLOW)
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage eco_base $(ECO_FLOW)/base/6_final.odb \
	  $(abspath $(ECO_BASE))/6_final.odb $(abspath $(ECO_BASE))/6_final.def $(abspath $(ECO_BASE))/reports/bumps.txt \
	  $(abspath $(ECO_BASE))/reports/scan_chains.txt \
	  -- sh -c 'mkdir -p $(ECO_FLOW)/base $(ECO_FLOW)/reports && cp $(abspath $(ECO_BASE))/6_final.odb $(abspath $(ECO_BASE))/6_final.def $(ECO_FLOW)/base/ \
	  && cp $(abspath $(ECO_BASE))/reports/bumps.txt $(abspath $(ECO_BASE))/reports/scan_chains.txt $(ECO_FLOW)/reports/'

# Resynthesize the changed RTL for equivalence, then edit, route the edited
# nets alone, splice their wiring into the database and write the final
# files, GDS, views and bus table as the flow does
eco: eco-copy
	$(MAKE) -C $(ECO_COPY) synth FLOW_BUILD=$(ECO_FLOW)
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_edit $(ECO_FLOW)/metal_eco_edit.odb $(ECO_FLOW)/base/6_final.odb \
	  eco/$(ECO)/edit.tcl flow/metal_eco_edit.tcl $(SETUP) \
	  -- env ECO_EDIT=eco/$(ECO)/edit.tcl $(ECO_OPENROAD) flow/metal_eco_edit.tcl
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_drc_base $(ECO_FLOW)/reports/metal_eco_drc_base.rpt \
	  $(ECO_FLOW)/base/6_final.odb $(ECO_FLOW)/reports/metal_eco_window.txt flow/metal_eco_drc.tcl $(SETUP) \
	  -- env METAL_ECO_DRC_ODB=$(ECO_FLOW)/base/6_final.odb METAL_ECO_DRC_REPORT=$(ECO_FLOW)/reports/metal_eco_drc_base.rpt \
	  $(ECO_OPENROAD) flow/metal_eco_drc.tcl
	# Route, splice and check the window against the base, in rounds: a
	# marker that a round adds becomes a keepout of the next
	cd $(ECO_COPY) && for round in $(METAL_ECO_ROUNDS_LIST); do \
	  FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_route $(ECO_FLOW)/reports/metal_eco_routes.txt \
	    $(ECO_FLOW)/metal_eco_edit.def $(ECO_FLOW)/reports/metal_eco_nets.txt $(ECO_FLOW)/reports/metal_eco_window.txt \
	    $(ECO_FLOW)/reports/metal_eco_keepouts.txt flow/metal_eco_route.tcl flow/metal_eco_lib.tcl $(SETUP) $(BACKEND) \
	    -- $(ECO_OPENROAD) flow/metal_eco_route.tcl || exit 1; \
	  FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_splice $(ECO_FLOW)/6_eco.odb $(ECO_FLOW)/metal_eco_edit.odb \
	    $(ECO_FLOW)/reports/metal_eco_routes.txt $(ECO_FLOW)/reports/metal_eco_nets.txt flow/metal_eco_splice.tcl flow/metal_eco_lib.tcl $(SETUP) \
	    -- $(ECO_OPENROAD) flow/metal_eco_splice.tcl || exit 1; \
	  FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_drc_changed $(ECO_FLOW)/reports/metal_eco_drc_changed.rpt \
	    $(ECO_FLOW)/6_eco.odb $(ECO_FLOW)/reports/metal_eco_window.txt flow/metal_eco_drc.tcl $(SETUP) \
	    -- env METAL_ECO_DRC_ODB=$(ECO_FLOW)/6_eco.odb METAL_ECO_DRC_REPORT=$(ECO_FLOW)/reports/metal_eco_drc_changed.rpt \
	    $(ECO_OPENROAD) flow/metal_eco_drc.tcl || exit 1; \
	  if FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_drc $(ECO_FLOW)/reports/metal_eco_drc.txt \
	    $(ECO_FLOW)/reports/metal_eco_drc_base.rpt $(ECO_FLOW)/reports/metal_eco_drc_changed.rpt $(ECO_FLOW)/reports/metal_eco_nets.txt \
	    flow/metal_eco_drc.py \
	    -- python3 flow/metal_eco_drc.py $(ECO_FLOW)/reports/metal_eco_drc_base.rpt $(ECO_FLOW)/reports/metal_eco_drc_changed.rpt \
	    $(ECO_FLOW)/reports/metal_eco_nets.txt $(ECO_FLOW)/reports/metal_eco_drc.txt $(ECO_FLOW)/reports/metal_eco_keepouts.txt; then \
	    echo "eco: round $$round left no rule marker"; break; \
	  fi; \
	  if [[ $$round == $(METAL_ECO_ROUNDS) ]]; then echo "eco: rule markers left after $$round rounds"; exit 1; fi; \
	done
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage final $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_eco.odb $(SDC) flow/final.tcl $(SETUP) $(BACKEND) \
	  -- $(ECO_OPENROAD) flow/final.tcl
	for mode in func shift; do \
	  for corner in ss ff; do \
	    (cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_timing_$${mode}_$$corner \
	      $(ECO_FLOW)/reports/metal_eco_timing_$${mode}_$$corner.txt $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.$$corner.spef \
	      $(ECO_FLOW)/reports/metal_eco_nets.txt constraints/$$mode.sdc constraints/common.sdc flow/metal_eco_timing.tcl $(SETUP) \
	      -- env METAL_ECO_MODE=$$mode METAL_ECO_CORNER=$$corner $(ECO_OPENROAD) flow/metal_eco_timing.tcl) || exit 1; \
	  done; \
	done
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_compare $(ECO_FLOW)/reports/metal_eco_compare.txt \
	  $(ECO_FLOW)/base/6_final.def $(ECO_FLOW)/6_final.def $(ECO_FLOW)/metal_eco_scratch.def $(ECO_FLOW)/reports/metal_eco_nets.txt \
	  flow/metal_eco_compare.py \
	  -- python3 flow/metal_eco_compare.py $(ECO_FLOW)/base/6_final.def $(ECO_FLOW)/6_final.def $(ECO_FLOW)/metal_eco_scratch.def \
	  $(ECO_FLOW)/reports/metal_eco_nets.txt \
	  $(ECO_FLOW)/reports/metal_eco_compare.txt
	$(MAKE) -C $(ECO_COPY) -o route gds views bus-table-doc FLOW_BUILD=$(ECO_FLOW) THREADS=$(ECO_THREADS)
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_image $(ECO_FLOW)/reports/metal_eco_area.png $(ECO_FLOW)/6_final.gds \
	  $(ECO_FLOW)/reports/metal_eco_shapes.txt flow/metal_eco_image.py \
	  -- env QT_QPA_PLATFORM=offscreen klayout -b -r flow/metal_eco_image.py -rd gds=$(ECO_FLOW)/6_final.gds \
	  -rd shapes=$(ECO_FLOW)/reports/metal_eco_shapes.txt -rd image=$(ECO_FLOW)/reports/metal_eco_area.png
	# Cap the sign-off's rerouted nets at the edited nets
	cd $(ECO_COPY) && edited=$$(wc -l < $(ECO_FLOW)/reports/metal_eco_nets.txt) \
	  && sed -i "s/^max = [0-9]* # edited nets$$/max = $$edited # edited nets/" signoff/mannar_rvd_eco.toml \
	  && grep -q "^max = $$edited # edited nets$$" signoff/mannar_rvd_eco.toml \
	  && echo "eco: $$edited edited nets, sign-off goal set"
	cat $(ECO_COPY)/$(ECO_FLOW)/reports/metal_eco_compare.txt

# Sign-off of the changed design, inside its copy
eco-signoff:
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.gds || { echo "eco: run make eco ECO=$(ECO) first"; exit 1; }
	cd $(ECO_COPY) && signoff run signoff/mannar_rvd_eco.toml -j $(ECO_SIGNOFF_JOBS) --out build/signoff/eco $(ECO_SIGNOFF_ARGS)

# The project's own checks on the changed design, in its copy: the four-state
# run of the changed RTL, the scan shift through every chain of the changed
# netlist, the Vt mix, the floorplan and scan check, the hold cells, the
# spares left and the stand-in for the RTL check
eco-own-checks:
	@test -f $(ECO_COPY)/$(ECO_FLOW)/6_final.odb || { echo "eco: run make eco ECO=$(ECO) first"; exit 1; }
	cd $(ECO_COPY) && scripts/four_state.sh
	cd $(ECO_COPY) && scripts/scan_shift.sh $(ECO_FLOW)/6_final.v $(ECO_FLOW)/reports/scan_chains.txt
	cd $(ECO_COPY) && VT_MIX_ODB=$(ECO_FLOW)/6_final.odb $(ECO_OPENROAD) scripts/vt_mix.tcl
	cd $(ECO_COPY) && CHECK_FLOORPLAN_ODB=$(abspath $(ECO_BASE))/1_floorplan.odb CHECK_PLACED_ODB=$(ECO_FLOW)/6_final.odb \
	  $(ECO_OPENROAD) scripts/check_floorplan.tcl
	cd $(ECO_COPY) && env HOLD_CELLS_ONLY=1 HOLD_CORNERS=ss HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) HOLD_ODB=$(ECO_FLOW)/6_final.odb \
	  HOLD_REPORT=$(ECO_FLOW)/reports/hold_cells.txt $(ECO_OPENROAD) scripts/hold_classes.tcl
	$(MAKE) eco-spare-cells SPARE_CELLS_USED="$$(awk 'NR > 1 {printf "%s ", $$1}' $(ECO_COPY)/$(ECO_FLOW)/reports/metal_eco_spares.txt)"
	$(MAKE) eco-rtl-standin

# The design and bench checks of sign-off on the changed RTL and bench, in a
# copy of the checkout without a build, so that an edit that breaks a patch
# is caught at landing
ECO_BENCH_JOBS ?= 4

eco-bench:
	$(call eco_patched_copy,$(ECO_BUILD)/bench_$(ECO))
	cd $(ECO_BUILD)/bench_$(ECO) && signoff run signoff/mannar_rvd.toml -j $(ECO_BENCH_JOBS) --only design,bench --out build/signoff/bench

# The stage's refusal of a patch outside rtl/ and tb/, seen on a change of
# its own whose RTL patch edits the sign-off limits
eco-patch-refusal:
	rm -rf $(ECO_BUILD)/refused_change $(ECO_BUILD)/refused_limits && mkdir -p $(ECO_BUILD)/refused_change $(ECO_BUILD)/refused_limits/a/signoff $(ECO_BUILD)/refused_limits/b/signoff
	echo "# no netlist edit" > $(ECO_BUILD)/refused_change/edit.tcl
	cp signoff/mannar_rvd.limits.toml $(ECO_BUILD)/refused_limits/a/signoff/
	sed '1s/^/# eased\n/' signoff/mannar_rvd.limits.toml > $(ECO_BUILD)/refused_limits/b/signoff/mannar_rvd.limits.toml
	cd $(ECO_BUILD)/refused_limits && diff -u a/signoff/mannar_rvd.limits.toml b/signoff/mannar_rvd.limits.toml > ../refused_change/rtl.patch; test $$? -eq 1
	if $(MAKE) --no-print-directory eco ECO=refused ECO_DIR=$(ECO_BUILD)/refused_change > $(ECO_BUILD)/refused_change.log 2>&1; then \
	  cat $(ECO_BUILD)/refused_change.log; echo "eco: a patch of the limits was taken"; exit 1; \
	fi
	cat $(ECO_BUILD)/refused_change.log
	grep -q "rtl.patch:.*signoff/mannar_rvd.limits.toml is outside rtl/" $(ECO_BUILD)/refused_change.log
	grep -q "faults in the change's patches, nothing applied" $(ECO_BUILD)/refused_change.log
	test ! -e $(ECO_BUILD)/refused
	echo "eco: a patch outside rtl/ and tb/ was refused before any copy was made"
