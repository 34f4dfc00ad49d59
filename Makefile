# Mannar-RVD build

SHELL := /bin/bash
.DEFAULT_GOAL := place

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
FLOW_BUILD := build/flow
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE := flow/stage
CONFIG := signoff/mannar_rvd.toml

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = $(firstword $(wildcard constraints/func.sdc) $(FLOW_BUILD)/func.sdc)
SETUP := flow/mannar_rvd/setup.tcl flow/lib.tcl

.PHONY: cases bench libs synth floorplan pdn scan place cts route gds signoff early ci check-floorplan clean-flow

# Verification
cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff/bench

# Liberty, unpacked once for Yosys and ABC
libs: $(FLOW_BUILD)/lib/.unpacked

$(FLOW_BUILD)/lib/.unpacked:
	mkdir -p $(FLOW_BUILD)/lib
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,FF}_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(FLOW_BUILD)/lib/$$name; else cp $$lib $(FLOW_BUILD)/lib/$$name; fi; \
	done
	# Rename the macros' typical views for the fast corner, since the timer keeps one library per name
	for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28; do \
	  sed "s/^library *( *$$macro *)/library ($${macro}_ff)/" $(PLATFORM_DIR)/lib/NLDM/$$macro.lib > $(FLOW_BUILD)/lib/$${macro}_ff.lib; \
	done
	touch $@

# Stages
synth: libs
	$(STAGE) synth $(FLOW_BUILD)/1_synth.v design.json $(RTL) flow/synth.tcl flow/mannar_rvd/setup.tcl \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/mannar_rvd/floorplan.tcl $(SETUP) \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl flow/mannar_rvd/pdn.tcl $(SETUP) \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAGE) scan $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/2_pdn.odb flow/scan.tcl $(SETUP) \
	  -- $(OPENROAD) flow/scan.tcl

place: scan
	$(STAGE) place $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/3_scan.odb $(SDC) flow/place.tcl $(SETUP) \
	  -- $(OPENROAD) flow/place.tcl
	$(STAGE) place_image $(FLOW_BUILD)/reports/4_place.png $(FLOW_BUILD)/4_place.odb flow/image.tcl $(SETUP) \
	  -- env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) -exit flow/image.tcl

cts route gds:
	@echo "$@: not yet"
	@exit 1

# Sign-off
signoff: gds
	signoff run $(CONFIG)

early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/4_place.odb

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

ci:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/ci
	$(MAKE) place early check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v
