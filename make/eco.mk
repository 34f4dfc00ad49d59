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

.PHONY: eco eco-copy eco-signoff

# Copy the project's files, the change and the base build's final files
eco-copy:
	@test -n "$(ECO)" || { echo "eco: give the change as ECO=NAME"; exit 1; }
	@test -f $(ECO_DIR)/edit.tcl || { echo "eco: no $(ECO_DIR)/edit.tcl"; exit 1; }
	@test -f $(ECO_BASE)/6_final.odb || { echo "eco: no base database $(ECO_BASE)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_COPY)/$(ECO_FLOW)
	find $(ECO_COPY) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO_COPY)
	mkdir -p $(ECO_COPY)/eco/$(ECO)
	cp $(ECO_DIR)/edit.tcl $(wildcard $(ECO_DIR)/*.patch) $(ECO_COPY)/eco/$(ECO)/
	for part in rtl tb; do \
	  if [[ -f $(ECO_DIR)/$$part.patch ]]; then \
	    echo "eco: applying $$part.patch"; patch -p1 -d $(ECO_COPY) < $(ECO_DIR)/$$part.patch || exit 1; \
	  else \
	    echo "eco: no $$part.patch, $$part stays as released"; \
	  fi; \
	done
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage eco_base $(ECO_FLOW)/base/6_final.odb \
	  $(abspath $(ECO_BASE))/6_final.odb $(abspath $(ECO_BASE))/6_final.def $(abspath $(ECO_BASE))/reports/bumps.txt \
	  -- sh -c 'mkdir -p $(ECO_FLOW)/base $(ECO_FLOW)/reports && cp $(abspath $(ECO_BASE))/6_final.odb $(abspath $(ECO_BASE))/6_final.def $(ECO_FLOW)/base/ \
	  && cp $(abspath $(ECO_BASE))/reports/bumps.txt $(ECO_FLOW)/reports/'

# Resynthesize the changed RTL for equivalence, then edit, route the edited
# nets alone, splice their wiring into the database and write the final
# files, GDS, views and bus table as the flow does
eco: eco-copy
	$(MAKE) -C $(ECO_COPY) synth FLOW_BUILD=$(ECO_FLOW)
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_edit $(ECO_FLOW)/metal_eco_edit.odb $(ECO_FLOW)/base/6_final.odb \
	  eco/$(ECO)/edit.tcl flow/metal_eco_edit.tcl $(SETUP) \
	  -- env ECO_EDIT=eco/$(ECO)/edit.tcl $(ECO_OPENROAD) flow/metal_eco_edit.tcl
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_route $(ECO_FLOW)/reports/metal_eco_routes.txt \
	  $(ECO_FLOW)/metal_eco_edit.def $(ECO_FLOW)/reports/metal_eco_nets.txt flow/metal_eco_route.tcl flow/metal_eco_lib.tcl $(SETUP) $(BACKEND) \
	  -- $(ECO_OPENROAD) flow/metal_eco_route.tcl
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage metal_eco_splice $(ECO_FLOW)/6_eco.odb $(ECO_FLOW)/metal_eco_edit.odb \
	  $(ECO_FLOW)/reports/metal_eco_routes.txt $(ECO_FLOW)/reports/metal_eco_nets.txt flow/metal_eco_splice.tcl flow/metal_eco_lib.tcl $(SETUP) \
	  -- $(ECO_OPENROAD) flow/metal_eco_splice.tcl
	cd $(ECO_COPY) && FLOW_BUILD=$(ECO_FLOW) flow/stage final $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_eco.odb $(SDC) flow/final.tcl $(SETUP) $(BACKEND) \
	  -- $(ECO_OPENROAD) flow/final.tcl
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
