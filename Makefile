# Mannar-RVD build

SHELL := /bin/bash
.DEFAULT_GOAL := place

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
FLOW_BUILD ?= build/flow
export FLOW_BUILD
THREADS := 8
SIGNOFF_JOBS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE := flow/stage
CONFIG := signoff/mannar_rvd.toml

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := flow/mannar_rvd/flow.sdc constraints/common.sdc
SETUP := flow/mannar_rvd/setup.tcl flow/lib.tcl
BACKEND := flow/mannar_rvd/backend.tcl

.PHONY: cases bench fault-resume libs synth floorplan pdn scan place chains cts grt route gds views signoff early ci ci-signoff ci-early check-floorplan four-state scan-shift bus-table bus-table-doc vt-mix hold-cells own-checks sdc-reread clean-flow

# Verification
cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff/bench

# The malformed run on the case fault_resume alone, which sign-off's faults
# check runs with a decoder fault planted
fault-resume:
	scripts/fault_resume.sh

# Liberty, unpacked once for Yosys and ABC
libs: $(FLOW_BUILD)/lib/.unpacked

$(FLOW_BUILD)/lib/.unpacked:
	mkdir -p $(FLOW_BUILD)/lib
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(FLOW_BUILD)/lib/$$name; else cp $$lib $(FLOW_BUILD)/lib/$$name; fi; \
	done
	# Rename the macros' typical views for the typical and fast corners, since the timer keeps one library per name
	for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28; do \
	  for corner in tt ff; do \
	    sed "s/^library *( *$$macro *)/library ($${macro}_$$corner)/" $(PLATFORM_DIR)/lib/NLDM/$$macro.lib > $(FLOW_BUILD)/lib/$${macro}_$$corner.lib; \
	  done; \
	done
	touch $@

# Stages
synth: libs
	$(STAGE) synth $(FLOW_BUILD)/1_synth.v design.json $(RTL) flow/synth.tcl flow/mannar_rvd/setup.tcl \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/mannar_rvd/floorplan.tcl \
	  flow/mannar_rvd/pins.tcl scripts/release13_pins.csv $(SETUP) \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl flow/mannar_rvd/pdn.tcl flow/mesh.tcl $(SETUP) \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAGE) scan $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/2_pdn.odb flow/scan.tcl $(SETUP) \
	  -- $(OPENROAD) flow/scan.tcl

place: scan
	$(STAGE) place $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/3_scan.odb $(SDC) flow/place.tcl flow/mannar_rvd/spares.tcl flow/mannar_rvd/spare_sites.tcl $(SETUP) \
	  -- $(OPENROAD) flow/place.tcl
	$(STAGE) place_image $(FLOW_BUILD)/reports/4_place.png $(FLOW_BUILD)/4_place.odb flow/image.tcl $(SETUP) \
	  -- env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) -exit flow/image.tcl

# Scan chains stitched by placement
chains: place
	$(STAGE) chains $(FLOW_BUILD)/4_chains.odb $(FLOW_BUILD)/4_place.odb $(SDC) flow/chains.tcl $(SETUP) \
	  -- $(OPENROAD) flow/chains.tcl

# Clock tree, with its insertion and skew at the slow corner
cts: chains
	$(STAGE) cts $(FLOW_BUILD)/5_tree.odb $(FLOW_BUILD)/4_chains.odb $(SDC) flow/cts.tcl flow/mannar_rvd/clock.tcl flow/scan_order.tcl \
	  flow/mannar_rvd/balance.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/cts.tcl
	$(STAGE) cts_repair $(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/5_tree.odb $(SDC) flow/cts_repair.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/cts_repair.tcl
	for corner in ff ss; do \
	  $(STAGE) hold_classes_$$corner $(FLOW_BUILD)/reports/hold_classes_tree_$$corner.txt $(FLOW_BUILD)/5_tree.odb scripts/hold_classes.tcl $(SDC) $(SETUP) $(BACKEND) \
	    -- env HOLD_CORNERS=$$corner HOLD_ODB=$(FLOW_BUILD)/5_tree.odb HOLD_REPORT=$(FLOW_BUILD)/reports/hold_classes_tree_$$corner.txt \
	    $(OPENROAD) scripts/hold_classes.tcl || exit 1; \
	done
	$(STAGE) clock_report $(FLOW_BUILD)/reports/clock_report.txt $(FLOW_BUILD)/5_cts.odb scripts/clock_report.tcl $(SDC) $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) scripts/clock_report.tcl

# Routing, fill, the closing ECO and the final database,
# DEF, netlist and parasitics
grt: cts
	$(STAGE) grt $(FLOW_BUILD)/6_grt.odb $(FLOW_BUILD)/5_cts.odb $(SDC) flow/global_route.tcl flow/mannar_rvd/spares.tcl \
	  flow/mannar_rvd/spare_sites.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/global_route.tcl

route: grt
	$(STAGE) route $(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/6_grt.odb flow/route.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/route.tcl
	$(STAGE) eco_list $(FLOW_BUILD)/reports/6_eco_swaps.tcl $(FLOW_BUILD)/6_route.odb $(SDC) flow/eco.tcl flow/mannar_rvd/eco.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/eco.tcl
	$(STAGE) eco $(FLOW_BUILD)/6_eco.odb $(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/reports/6_eco_swaps.tcl flow/eco_apply.tcl $(SETUP) \
	  -- $(OPENROAD) flow/eco_apply.tcl
	$(STAGE) final $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_eco.odb $(SDC) flow/final.tcl $(SETUP) $(BACKEND) \
	  -- $(OPENROAD) flow/final.tcl
	$(STAGE) clock_report_final $(FLOW_BUILD)/reports/clock_report_final.txt $(FLOW_BUILD)/6_final.odb scripts/clock_report.tcl $(SDC) $(SETUP) $(BACKEND) \
	  -- env CLOCK_REPORT_ODB=$(FLOW_BUILD)/6_final.odb CLOCK_REPORT_FILE=$(FLOW_BUILD)/reports/clock_report_final.txt \
	  $(OPENROAD) scripts/clock_report.tcl

# GDS and a picture of the routed layout
gds: route
	$(STAGE) gds $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.def flow/gds.sh -- flow/gds.sh
	$(STAGE) route_image $(FLOW_BUILD)/reports/6_final.png $(FLOW_BUILD)/6_final.odb flow/image.tcl flow/image.py $(SETUP) \
	  -- env IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) -exit flow/image.tcl

# Hand-off views: abstract, netlist and GDS, with the abstract read back,
# the constraints of each mode, then the late and early timing models and
# the parasitics of each corner, with the models timed against the database
views: gds
	$(STAGE) views_abstract $(FLOW_BUILD)/views/mannar_rvd.lef $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/bumps.txt \
	  flow/views.tcl $(SETUP) $(BACKEND) \
	  -- env VIEW=abstract $(OPENROAD) flow/views.tcl
	$(STAGE) views_abstract_check $(FLOW_BUILD)/reports/views_abstract_check.txt $(FLOW_BUILD)/views/mannar_rvd.lef $(FLOW_BUILD)/6_final.odb \
	  $(FLOW_BUILD)/reports/bumps.txt flow/views.tcl $(SETUP) $(BACKEND) \
	  -- env VIEW=abstract_check $(OPENROAD) flow/views.tcl
	for mode in func shift; do \
	  $(STAGE) views_$$mode $(FLOW_BUILD)/views/mannar_rvd.$$mode.sdc $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.ss.spef $(FLOW_BUILD)/6_final.ff.spef \
	    constraints/$$mode.sdc constraints/common.sdc flow/views.tcl $(SETUP) $(BACKEND) \
	    -- env VIEW=$$mode $(OPENROAD) flow/views.tcl || exit 1; \
	done
	for corner in ss ff; do \
	  $(STAGE) views_$$corner $(FLOW_BUILD)/views/mannar_rvd_$${corner}_early.lib $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.$$corner.spef \
	    $(FLOW_BUILD)/views/mannar_rvd.func.sdc flow/views.tcl $(SETUP) $(BACKEND) \
	    -- env VIEW=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	  $(STAGE) views_$${corner}_arcs $(FLOW_BUILD)/views/mannar_rvd_$$corner.arcs.txt $(FLOW_BUILD)/views/mannar_rvd_$$corner.lib \
	    $(FLOW_BUILD)/views/mannar_rvd_$${corner}_early.lib $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.$$corner.spef \
	    $(FLOW_BUILD)/views/mannar_rvd.func.sdc flow/views.tcl $(SETUP) $(BACKEND) \
	    -- env VIEW=$${corner}_arcs $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Sign-off, then the project's own checks on the final layout
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a
# change that moves them
SIGNOFF_ARGS ?=

signoff: gds views bus-table
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

early: chains
	signoff run $(CONFIG) --early $(FLOW_BUILD)/4_chains.odb

check-floorplan: chains
	CHECK_PLACED_ODB=$(FLOW_BUILD)/4_chains.odb $(OPENROAD) scripts/check_floorplan.tcl

# Checks that sign-off does not make
four-state:
	scripts/four_state.sh

scan-shift: route
	scripts/scan_shift.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.txt

# The bus table of the final database, which names the run that built it.
# Sign-off's rebuilt check compares it with the committed doc/bus_table.rst,
# which bus-table-doc writes.
BUS_TABLE_RUN ?= release-12

bus-table: route
	$(STAGE) bus_table $(FLOW_BUILD)/reports/bus_table.rst $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.ss.spef scripts/bus_table.tcl $(SETUP) \
	  -- env BUS_TABLE_RUN=$(BUS_TABLE_RUN) BUS_TABLE_ODB=$(FLOW_BUILD)/6_final.odb BUS_TABLE_SPEF=$(FLOW_BUILD)/6_final.ss.spef \
	  BUS_TABLE_RST=$(FLOW_BUILD)/reports/bus_table.rst $(OPENROAD) scripts/bus_table.tcl

bus-table-doc: bus-table
	cp $(FLOW_BUILD)/reports/bus_table.rst doc/bus_table.rst

vt-mix: route
	VT_MIX_ODB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/vt_mix.tcl

# Cells inserted for hold in the final database, by class, against the
# specification's ceiling
HOLD_CELLS_LIMIT ?= 8000

hold-cells: route
	env HOLD_CELLS_ONLY=1 HOLD_CORNERS=ss HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) HOLD_ODB=$(FLOW_BUILD)/6_final.odb \
	  HOLD_REPORT=$(FLOW_BUILD)/reports/hold_cells.txt $(OPENROAD) scripts/hold_classes.tcl

# Each mode's hand-off SDC read alone on the hand-off netlist and SPEF, for
# the integration notes
sdc-reread: views
	for mode in func shift; do \
	  env SDC_REREAD_MODE=$$mode $(OPENROAD) scripts/sdc_reread.tcl || exit 1; \
	done

own-checks: four-state scan-shift vt-mix check-floorplan hold-cells spare-cells lef-pins lef-pins-bad macro-clocks macro-clocks-bad reset-ports reset-ports-bad
	python3 scripts/macro_derate.py

# The test command. Sign-off's bench, mutants and coverage (4 cores) run
# beside the flow through scan stitching (8 threads), the four-state run and
# the memory clock benches (4 cores while Verilator compiles, then one), then
# the early check (6 cores) runs beside the floorplan check (8 threads) on the
# stitched database. Keep the sums within the runner's 15 cores.
ci:
	$(MAKE) -k -j 4 ci-signoff four-state ci-early check-floorplan mem-clock-bench mem-clock-bench-bad
	python3 scripts/macro_derate.py
	$(MAKE) eco-patch-refusal

ci-signoff:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-early: chains
	signoff run $(CONFIG) -j 6 --early $(FLOW_BUILD)/4_chains.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/6_final.* $(FLOW_BUILD)/views

# Spare cells and the metal-only ECO stage
include make/spare_cells.mk make/eco.mk make/eco_checks.mk make/lef_pins.mk make/mem_clock.mk make/macro_clocks.mk make/reset_ports.mk
