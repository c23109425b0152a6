# Wroxham-NPE build; the tool commands stand in tools/flow.mk

BUILD ?= build
THREADS ?= 8

# RTL of each level, in the order that its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE := $(BUILD)/npe_tile
TOP := $(BUILD)/npe_top

.PHONY: synth-tile place-tile views-tile synth-top place-top ci-flow
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk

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
