# Wroxham-NPE build; the tool commands stand in tools/flow.mk

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# RTL of each level, in the order that its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE := $(BUILD)/npe_tile
TOP := $(BUILD)/npe_top

.PHONY: synth-tile place-tile views-tile synth-top place-top ci-flow
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk
include tools/simulate.mk

synth-tile: $(TILE)/synth.v
place-tile: $(TILE)/place.odb $(TILE)/place.png
views-tile: $(TILE)/views/npe_tile.lef
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb $(TOP)/place.png

$(TILE)/synth.v: designs/npe_tile.json $(call design_files,npe_tile)
$(TOP)/synth.v: designs/npe_top.json $(call design_files,npe_top)

# The top places the tile as a hard macro.
$(TOP)/floorplan.odb: $(TILE)/views/npe_tile.lef

# The tile through global placement, held to its constraints, macros and supplies.
ci-flow: $(TILE)/checks.ok

# each layout stage also writes its DEF
$(BUILD)/%/global_place.def: $(BUILD)/%/global_place.odb ;
$(BUILD)/%/global_place.v: $(BUILD)/%/global_place.odb ;
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# floorplan and scan targets on the placed tile, and once on a bad input, which must fail
FLOORPLAN_CHECK := python3 flow/check_floorplan.py

floorplan-check-tile: $(TILE)/global_place.def
	$(FLOORPLAN_CHECK) npe_tile $< --settings flow/npe_tile/place_settings.tcl --chains 6
	@sed -e 's/^set signal_layers .*/set signal_layers M2-M7/' flow/npe_tile/place_settings.tcl > $(TILE)/bad_settings.tcl
	@if $(FLOORPLAN_CHECK) npe_tile $< --settings $(TILE)/bad_settings.tcl --chains 6 > $(TILE)/bad_check.log; \
	then echo "floorplan check passed a tile routed to M7"; exit 1; \
	else grep -h "miss:" $(TILE)/bad_check.log; echo "floorplan check fails on a bad input, as it must"; fi

floorplan-check-top: $(TOP)/place.def
	$(FLOORPLAN_CHECK) npe_top $< --settings flow/npe_top/place_settings.tcl --lef $(TILE)/views/npe_tile.lef \
	  --chains 4 --tile-chains 48

# function checks of the sign-off command, each level in its own folder
SIGNOFF ?= signoff
SIGNOFF_CI_CHECKS ?= lock,design,bench

signoff-ci-tile:
	$(SIGNOFF) run signoff/npe_tile.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-npe_tile

signoff-ci-top:
	$(SIGNOFF) run signoff/npe_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-npe_top

# constraints and taps before routing: the tile on its placed DEF, the top on its netlist
early-tile: $(TILE)/global_place.def
	$(SIGNOFF) run signoff/npe_tile.toml --early $< --out $(BUILD)/signoff/early-npe_tile

early-top: $(TOP)/synth.v
	$(SIGNOFF) run signoff/npe_top.toml --early $< --out $(BUILD)/signoff/early-npe_top

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# the landing checks
ci: model-test signoff-ci-tile signoff-ci-top ci-flow equiv-tile floorplan-check-tile early-tile early-top

.PHONY: floorplan-check-tile floorplan-check-top signoff-ci-tile signoff-ci-top model-test early-tile early-top ci

# README picture: the placed top, reduced; committed with this rule as its generator
doc/images/npe_top_placed.png: $(TOP)/place.png
	convert $< -resize 720x -strip $@

doc/images/npe_tile_placed.png: $(TILE)/place.png
	convert $< -resize 360x -strip $@

pictures: doc/images/npe_top_placed.png doc/images/npe_tile_placed.png

.PHONY: pictures
