# Wroxham-NPE build; the tool commands stand in tools/flow.mk

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# RTL of each level, in the order that its design file lists it. DESIGN_JSON_<level> names another
# design file.
design_json = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_files = $(call json_files,$(call design_json,$(1)))

TILE := $(BUILD)/npe_tile
TOP := $(BUILD)/npe_top

.PHONY: synth-tile place-tile route-tile views-tile synth-top place-top ci-flow
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk
include tools/simulate.mk

synth-tile: $(TILE)/synth.v
place-tile: $(TILE)/place.odb $(TILE)/place.png
route-tile: $(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds
views-tile: $(TILE)/views/npe_tile.lef
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb $(TOP)/place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds
views-top: $(TOP)/views/npe_top.lef
.PHONY: cts-top route-top views-top

$(TILE)/synth.v: designs/npe_tile.json $(call design_files,npe_tile)
$(TOP)/synth.v: $(call design_json,npe_top) $(call design_files,npe_top)

# The top places the tile as a hard macro.
$(TOP)/floorplan.odb: $(TILE)/views/npe_tile.lef

# The top's repair stages keep the record of hold cells, as the tile's do.
$(TOP)/trunk_trim.tcl $(TOP)/cts.odb $(TOP)/global_route.odb $(TOP)/final.odb: flow/common/report_stage.tcl

# The tile through global placement, held to its constraints, macros and supplies.
ci-flow: $(TILE)/checks.ok

# each layout stage also writes its DEF
$(BUILD)/%/global_place.def: $(BUILD)/%/global_place.odb ;
$(BUILD)/%/global_place.v: $(BUILD)/%/global_place.odb ;
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# top GDS: the routed DEF with the library cells, the SRAMs and the tile
# The SRAM macros of the platform come without a layout, so they stay abstracts here.
KLAYOUT ?= klayout
ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(shell echo 'source flow/common/platform.tcl; puts "$$tech_lef $$cell_lefs $$sram_lefs"' | tclsh) \
  $(abspath $(TILE)/views/npe_tile.lef)
TOP_CELL_GDS = $(shell echo 'source flow/common/platform.tcl; puts [lmap vt $$vt_flavours { string cat $$asap7_dir/gds/asap7sc7p5t_28_ $$vt _220121a.gds }]' | tclsh)

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/npe_top/gds.py
	@echo "== npe_top GDS"
	@$(KLAYOUT) -b -r flow/npe_top/gds.py -rd def=$(TOP)/final.def -rd out=$@ -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" -rd blocks="npe_tile=$(TILE)/final.gds" \
	  -rd allow_empty='fakeram.*' > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# hand-off of the routed top, with the tile's own views beside it for reference and the
# tile's netlist and parasitics for flat timing
# Every file is named here. A missing or empty one stops the target, and the folder then holds
# only what was copied before it.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),npe_top_$(corner).$(mode).sdc))
HANDOFF_FILES := npe_top.v npe_top.gds npe_top.lef $(HANDOFF_SDC) \
  $(foreach corner,$(VIEW_CORNERS),npe_top_$(corner).lib npe_top_$(corner).spef) \
  npe_tile.v npe_tile.gds npe_tile.lef $(foreach corner,$(VIEW_CORNERS),npe_tile_$(corner).lib npe_tile_$(corner).spef)

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@echo "== npe_top hand-off in $(HANDOFF): $(words $(HANDOFF_FILES)) files"

# each corner's view and parasitics come with the abstract
$(TOP)/views/npe_top_%.lib: $(TOP)/views/npe_top.lef ;
$(TOP)/npe_top_%.spef: $(TOP)/views/npe_top.lef ;
$(TILE)/views/npe_tile_%.lib: $(TILE)/views/npe_tile.lef ;
$(TILE)/npe_tile_%.spef: $(TILE)/views/npe_tile.lef ;

# The hand-off SDC of each corner and mode must give the sign-off SDC's port slacks within 1 ps,
# in a plain timing session that never reads the sign-off helper.
HANDOFF_SDC_CHECK = python3 flow/check_handoff_sdc.py --timer "$(HANDOFF_TIMER)" --sign-off-timer "$(HANDOFF_WRITER)" \
  --tile-lef $(TILE)/views/npe_tile.lef
handoff_corner = $(word 1,$(subst ., ,$(1)))
handoff_mode = $(word 2,$(subst ., ,$(1)))

$(TOP)/views/npe_top_%.sdc.ok: $(TOP)/views/npe_top_%.sdc flow/check_handoff_sdc.py flow/npe_top/port_slacks.tcl
	@$(HANDOFF_SDC_CHECK) --corner $(call handoff_corner,$*) --netlist $(TOP)/final.v \
	  --spef $(TOP)/npe_top_$(call handoff_corner,$*).spef --tile-lib $(TILE)/views/npe_tile_$(call handoff_corner,$*).lib \
	  --sign-off-sdc constraints/npe_top.$(call handoff_mode,$*).sdc --handoff-sdc $< --work $(TOP)/views/port_slacks
	@touch $@

define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || (echo "hand-off: $< is missing or empty"; exit 1)
	cp $< $@
endef

$(HANDOFF)/npe_top.v: $(TOP)/final.v
	$(handoff_copy)
$(HANDOFF)/npe_top.gds: $(TOP)/final.gds
	$(handoff_copy)
$(HANDOFF)/npe_top.lef: $(TOP)/views/npe_top.lef
	$(handoff_copy)
$(HANDOFF)/npe_top_%.lib: $(TOP)/views/npe_top_%.lib
	$(handoff_copy)
$(HANDOFF)/npe_top_%.spef: $(TOP)/npe_top_%.spef
	$(handoff_copy)
$(HANDOFF)/npe_top_%.sdc: $(TOP)/views/npe_top_%.sdc $(TOP)/views/npe_top_%.sdc.ok
	$(handoff_copy)
$(HANDOFF)/npe_tile.v: $(TILE)/final.v
	$(handoff_copy)
$(HANDOFF)/npe_tile.gds: $(TILE)/final.gds
	$(handoff_copy)
$(HANDOFF)/npe_tile.lef: $(TILE)/views/npe_tile.lef
	$(handoff_copy)
$(HANDOFF)/npe_tile_%.lib: $(TILE)/views/npe_tile_%.lib
	$(handoff_copy)
$(HANDOFF)/npe_tile_%.spef: $(TILE)/npe_tile_%.spef
	$(handoff_copy)

.PHONY: handoff

# floorplan and scan targets on the placed tile, and once on a bad input, which must fail
FLOORPLAN_CHECK := python3 flow/check_floorplan.py

floorplan-check-tile: $(TILE)/global_place.def
	$(FLOORPLAN_CHECK) npe_tile $< --settings flow/npe_tile/place_settings.tcl --chains 6
	@sed -e 's/^set signal_layers .*/set signal_layers M2-M7/' flow/npe_tile/place_settings.tcl > $(TILE)/bad_settings.tcl
	@if $(FLOORPLAN_CHECK) npe_tile $< --settings $(TILE)/bad_settings.tcl --chains 6 > $(TILE)/bad_check.log; \
	then echo "floorplan check passed a tile routed to M7"; exit 1; \
	else grep -h "miss:" $(TILE)/bad_check.log; echo "floorplan check fails on a bad input, as it must"; fi

# spare cells: every planned spare at its site, tied and unloaded, on each level's final DEF (on the
# placed one until then), and once on two bad inputs, which must fail
SPARES_CHECK := python3 flow/check_spares.py

spares:
	@$(SPARES_CHECK) npe_tile $(TILE)/$(TILE_STAGE).def flow/npe_tile/spare_sites.txt; tile=$$?; \
	$(SPARES_CHECK) npe_top $(TOP)/$(TOP_STAGE).def flow/npe_top/spare_sites.txt --lef $(TILE)/views/npe_tile.lef; top=$$?; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

spares-check-tile: $(TILE)/global_place.def
	$(SPARES_CHECK) npe_tile $< flow/npe_tile/spare_sites.txt

# A copy of the tile with one spare moved a site east, and one whose spare inverter drives the
# net of a flop's data pin.
spares-bad: $(TILE)/global_place.def
	@mkdir -p $(BUILD)/spares_bad
	@awk '/^ *- spare_core0_0_inv0 / { moved = 1 } moved && match($$0, /\( [0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 54 " "); moved = 0 } { print }' \
	  $(TILE)/global_place.def > $(BUILD)/spares_bad/moved.def
	@! cmp -s $(TILE)/global_place.def $(BUILD)/spares_bad/moved.def || (echo "the moved copy did not change"; exit 1)
	@if $(SPARES_CHECK) npe_tile $(BUILD)/spares_bad/moved.def flow/npe_tile/spare_sites.txt > $(BUILD)/spares_bad/moved.log; \
	then echo "spare check passed a moved spare"; exit 1; \
	elif grep -q "miss: spare_core0_0_inv0: at" $(BUILD)/spares_bad/moved.log; \
	then grep -h "miss:\|^SPARES" $(BUILD)/spares_bad/moved.log; echo "spare check fails on a moved spare, as it must"; \
	else cat $(BUILD)/spares_bad/moved.log; echo "spare check failed, but not on the moved spare"; exit 1; fi
	@awk '/^NETS / { nets = 1 } \
	  nets && !done && /\( [^ ]*_DFF[^ ]* D \)/ { sub(/\( [^ ]*_DFF[^ ]* D \)/, "& ( spare_core0_0_inv0 Y )"); done = 1 } { print }' \
	  $(TILE)/global_place.def > $(BUILD)/spares_bad/driving.def
	@! cmp -s $(TILE)/global_place.def $(BUILD)/spares_bad/driving.def || (echo "the driving copy did not change"; exit 1)
	@if $(SPARES_CHECK) npe_tile $(BUILD)/spares_bad/driving.def flow/npe_tile/spare_sites.txt > $(BUILD)/spares_bad/driving.log; \
	then echo "spare check passed a spare that drives a net"; exit 1; \
	elif grep -q "miss: spare_core0_0_inv0: output Y drives" $(BUILD)/spares_bad/driving.log; \
	then grep -h "miss:\|^SPARES" $(BUILD)/spares_bad/driving.log; echo "spare check fails on a driving spare, as it must"; \
	else cat $(BUILD)/spares_bad/driving.log; echo "spare check failed, but not on the driving spare"; exit 1; fi

# At the top, a plan without the groups of the north strip and over the context SRAMs, which must
# fail on the distance from the north SRAMs' registers, and a copy whose spare ring flop hangs on a
# leaf of the main clock.
spares-top-bad: $(TOP)/final.def
	@mkdir -p $(BUILD)/spares_bad
	@grep -v ' ctxram[0-9] \| north[0-9_]* ' flow/npe_top/spare_sites.txt > $(BUILD)/spares_bad/far_plan.txt
	@! cmp -s flow/npe_top/spare_sites.txt $(BUILD)/spares_bad/far_plan.txt || (echo "the plan copy did not change"; exit 1)
	@if $(SPARES_CHECK) npe_top $< $(BUILD)/spares_bad/far_plan.txt --lef $(TILE)/views/npe_tile.lef > $(BUILD)/spares_bad/far.log; \
	then echo "spare check passed a plan without the groups near the north SRAMs"; exit 1; \
	elif grep -q "miss: flop .* from the nearest group" $(BUILD)/spares_bad/far.log; \
	then grep -h "miss: flop\|^SPARES" $(BUILD)/spares_bad/far.log; echo "spare check fails on a far flop, as it must"; \
	else cat $(BUILD)/spares_bad/far.log; echo "spare check failed, but not on the distance"; exit 1; fi
	@awk '{ gsub(/ \( spare_ring_sdff0 CLK \)/, "") } !done && /^ *- clknet_leaf_[0-9]+_clk / { sub(/_clk /, "_clk ( spare_ring_sdff0 CLK ) "); done = 1 } \
	  { print }' $< > $(BUILD)/spares_bad/ring_clock.def
	@! cmp -s $< $(BUILD)/spares_bad/ring_clock.def || (echo "the clock copy did not change"; exit 1)
	@if $(SPARES_CHECK) npe_top $(BUILD)/spares_bad/ring_clock.def flow/npe_top/spare_sites.txt --lef $(TILE)/views/npe_tile.lef \
	  > $(BUILD)/spares_bad/ring_clock.log; \
	then echo "spare check passed a ring spare flop on the main clock"; exit 1; \
	elif grep -q "miss: spare_ring_sdff0: clock pin reaches clk, not the ring_clk port" $(BUILD)/spares_bad/ring_clock.log; \
	then grep -h "miss:\|^SPARES" $(BUILD)/spares_bad/ring_clock.log; echo "spare check fails on a flop of the wrong clock, as it must"; \
	else cat $(BUILD)/spares_bad/ring_clock.log; echo "spare check failed, but not on the clock"; exit 1; fi

# The planned sites are generated from each level's groups and its rows and taps; the committed
# plan must equal a fresh one.
spare-plans: $(TILE)/global_place.def $(TOP)/global_place.def
	@for level in npe_tile npe_top; do \
	  python3 flow/spare_plan.py flow/$$level/spare_groups.txt $(BUILD)/$$level/global_place.def \
	    --out $(BUILD)/$$level/spare_sites.txt > /dev/null || exit 1; \
	  cmp flow/$$level/spare_sites.txt $(BUILD)/$$level/spare_sites.txt || { echo "$$level: the committed plan is stale"; exit 1; }; \
	done; echo "spare plans: both levels equal a fresh plan"

.PHONY: spares spares-check-tile spares-bad spares-top-bad spare-plans

floorplan-check-top: $(TOP)/place.def
	$(FLOORPLAN_CHECK) npe_top $< --settings flow/npe_top/place_settings.tcl --lef $(TILE)/views/npe_tile.lef \
	  --chains 4 --tile-chains 48

# A copy of the placed top with tile 1 half a micron east, which widens the channel west of it
# past its limit.
floorplan-check-top-bad: $(TOP)/place.def
	@mkdir -p $(BUILD)/floorplan_bad
	@awk '/^ *- u_tile1 npe_tile / { moved = 1 } moved && match($$0, /\( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " x + 500 " "); moved = 0 } { print }' \
	  $< > $(BUILD)/floorplan_bad/npe_top.def
	@! cmp -s $< $(BUILD)/floorplan_bad/npe_top.def || (echo "the moved copy did not change"; exit 1)
	@if $(FLOORPLAN_CHECK) npe_top $(BUILD)/floorplan_bad/npe_top.def --settings flow/npe_top/place_settings.tcl \
	  --lef $(TILE)/views/npe_tile.lef --chains 4 --tile-chains 48 > $(BUILD)/floorplan_bad/check.log; \
	then echo "floorplan check passed a channel wider than its limit"; exit 1; \
	elif grep -q "miss: channel between tiles 0 and 1" $(BUILD)/floorplan_bad/check.log; \
	then grep -h "miss:\|^FLOORPLAN" $(BUILD)/floorplan_bad/check.log; echo "floorplan check fails on a wide channel, as it must"; \
	else cat $(BUILD)/floorplan_bad/check.log; echo "floorplan check failed, but not on the wide channel"; exit 1; fi

# Project checks of what the sign-off command does not measure. Each runs on the routed level
# once its final DEF exists, on the placed one until then, and once on a bad input, which must fail.
level_stage = $(if $(wildcard $(BUILD)/$(1)/final.def),final,place)
TILE_STAGE = $(call level_stage,npe_tile)
TOP_STAGE = $(call level_stage,npe_top)
PROJECT_CHECKS := flat-timing shares spares spare-plans lef-pins scan-flush-tile scan-flush-top reset-x tapbus-idle \
  handoff-sdc liberty-check clock-balance-repeat floorplan-check-top
BAD_INPUT_CHECKS := flat-timing-bad shares-bad shares-record-bad spares-bad spares-top-bad lef-pins-bad scan-flush-bad \
  reset-x-bad reset-x-idle-bad tapbus-idle-bad tapbus-delivery-bad handoff-sdc-bad liberty-check-bad \
  clock-balance-repeat-bad floorplan-check-top-bad

# flat timing: the sign-off runs' netlists and parasitics after routing, estimated ones before
FLAT_STAGE = $(if $(wildcard $(TOP)/final.def),routed,placed)
SIGNOFF_TILE_DIR ?= $(BUILD)/signoff/npe_tile
SIGNOFF_TOP_DIR ?= $(BUILD)/signoff/npe_top
FLAT_TIMING := python3 flow/flat_timing.py --timer "$(FLAT_TIMER)" --estimator "$(FLAT_ESTIMATOR)" --build $(BUILD) \
  --signoff $(SIGNOFF_TILE_DIR) $(SIGNOFF_TOP_DIR)

flat-timing:
	$(FLAT_TIMING) $(FLAT_STAGE) --work $(BUILD)/flat_timing

# A copy of the tile's parasitics loses its thousandth net, which must fail as unannotated.
flat-timing-bad:
	@mkdir -p $(BUILD)/flat_timing_bad
	@if [ "$(FLAT_STAGE)" = routed ]; then cp $(SIGNOFF_TILE_DIR)/parasitics/SS.spef $(BUILD)/flat_timing_bad/tile.spef; \
	else DESIGN=npe_tile DEF=$(TILE)/place.def SPEF=$(BUILD)/flat_timing_bad/tile.spef \
	  $(FLAT_ESTIMATOR) flow/estimate_spef.tcl > $(BUILD)/flat_timing_bad/estimate.log 2>&1 || exit 1; fi
	@awk '/^\*D_NET / && ++count == 1000 { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(BUILD)/flat_timing_bad/tile.spef > $(BUILD)/flat_timing_bad/bad.spef
	@! cmp -s $(BUILD)/flat_timing_bad/tile.spef $(BUILD)/flat_timing_bad/bad.spef || (echo "the bad copy did not change"; exit 1)
	@if $(FLAT_TIMING) $(FLAT_STAGE) --work $(BUILD)/flat_timing_bad --modes func --corners SS \
	  --tile-spef $(BUILD)/flat_timing_bad/bad.spef > $(BUILD)/flat_timing_bad/check.log; \
	then echo "flat timing passed a tile net without parasitics"; exit 1; \
	elif grep -q "miss: .*unannotated" $(BUILD)/flat_timing_bad/check.log; \
	then grep -h "miss: .*unannotated\|^FLAT TIMING" $(BUILD)/flat_timing_bad/check.log; echo "flat timing fails on a bad input, as it must"; \
	else cat $(BUILD)/flat_timing_bad/check.log; echo "flat timing failed, but not on the missing net"; exit 1; fi

# SLVT and hold-buffer shares
# A routed level is held to the record of the cells that its hold steps added, which the
# clock tree stage starts; a placed level has none.
SHARES_CHECK := python3 flow/check_shares.py
hold_record = $(if $(filter final,$(call level_stage,$(1))),--hold-record $(BUILD)/$(1)/hold_cells.txt)

shares:
	@$(SHARES_CHECK) npe_tile $(TILE)/$(TILE_STAGE).def $(call hold_record,npe_tile); tile=$$?; \
	$(SHARES_CHECK) npe_top $(TOP)/$(TOP_STAGE).def --lef $(TILE)/views/npe_tile.lef $(call hold_record,npe_top); top=$$?; \
	[ $$tile -eq 0 ] && [ $$top -eq 0 ]

# A copy of the tile with its RVT cells made SLVT and its buffers named as hold buffers.
shares-bad:
	@mkdir -p $(BUILD)/shares_bad
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /^(BUF|HB)/ { $$2 = "hold" ++count } \
	  inside { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' $(TILE)/$(TILE_STAGE).def > $(BUILD)/shares_bad/npe_tile.def
	@! cmp -s $(TILE)/$(TILE_STAGE).def $(BUILD)/shares_bad/npe_tile.def || (echo "the bad copy did not change"; exit 1)
	@if $(SHARES_CHECK) npe_tile $(BUILD)/shares_bad/npe_tile.def > $(BUILD)/shares_bad/check.log; \
	then echo "shares check passed a tile of SLVT cells"; exit 1; \
	elif grep -q "miss: SLVT share" $(BUILD)/shares_bad/check.log; \
	then grep -h "miss:\|^hold" $(BUILD)/shares_bad/check.log; echo "shares check fails on a bad input, as it must"; \
	else cat $(BUILD)/shares_bad/check.log; echo "shares check failed, but not on the SLVT share"; exit 1; fi

# The record against the names: a copy of the tile's record without its first cell, which must
# fail on a hold cell that no step recorded, and copies of the routed top and its record whose
# scan delay line carries another name, which must fail on recorded cells that the check would
# not count.
shares-record-bad: $(TILE)/final.def $(TOP)/final.def
	@mkdir -p $(BUILD)/shares_bad
	@sed -e 1d $(TILE)/hold_cells.txt > $(BUILD)/shares_bad/tile_record.txt
	@! cmp -s $(TILE)/hold_cells.txt $(BUILD)/shares_bad/tile_record.txt || (echo "the record copy did not change"; exit 1)
	@if $(SHARES_CHECK) npe_tile $(TILE)/final.def --hold-record $(BUILD)/shares_bad/tile_record.txt \
	  > $(BUILD)/shares_bad/unrecorded.log; \
	then echo "shares check passed a hold cell that no step recorded"; exit 1; \
	elif grep -q "miss: named as hold cells, recorded by no hold step: 1 (" $(BUILD)/shares_bad/unrecorded.log; \
	then grep -h "miss:\|^hold record" $(BUILD)/shares_bad/unrecorded.log; echo "shares check fails on an unrecorded hold cell, as it must"; \
	else cat $(BUILD)/shares_bad/unrecorded.log; echo "shares check failed, but not on the unrecorded cell"; exit 1; fi
	@sed -e 's/scan_delay\([0-9]\)/scan_wait\1/g' $(TOP)/final.def > $(BUILD)/shares_bad/npe_top.def
	@sed -e 's/^scan_delay/scan_wait/' $(TOP)/hold_cells.txt > $(BUILD)/shares_bad/top_record.txt
	@! cmp -s $(TOP)/hold_cells.txt $(BUILD)/shares_bad/top_record.txt || (echo "the top's record copy did not change"; exit 1)
	@if $(SHARES_CHECK) npe_top $(BUILD)/shares_bad/npe_top.def --lef $(TILE)/views/npe_tile.lef \
	  --hold-record $(BUILD)/shares_bad/top_record.txt > $(BUILD)/shares_bad/unnamed.log; \
	then echo "shares check passed recorded hold cells under another name"; exit 1; \
	elif grep -q "miss: recorded from hold steps, without a hold cell name: [0-9]* (scan_wait" $(BUILD)/shares_bad/unnamed.log; \
	then grep -h "miss:\|^hold record" $(BUILD)/shares_bad/unnamed.log; echo "shares check fails on recorded cells that it would not count, as it must"; \
	else cat $(BUILD)/shares_bad/unnamed.log; echo "shares check failed, but not on the renamed cells"; exit 1; fi

# scan shift through every chain
# The top runs with each tile as a shift register of its traced chain lengths, since the tile
# netlist has its own run; --link-tile links the tile netlists instead, at a far longer build.
SCAN_FLUSH := python3 tests/scan_flush.py --verilator "$(SCAN_FLUSH_SIMULATOR)"

scan-flush-tile:
	$(SCAN_FLUSH) npe_tile $(TILE)/$(TILE_STAGE).v $(TILE)/$(TILE_STAGE).def --work $(BUILD)/scan_flush/npe_tile

scan-flush-top:
	$(SCAN_FLUSH) npe_top $(TOP)/$(TOP_STAGE).v $(TOP)/$(TOP_STAGE).def --tile-netlist $(TILE)/$(TILE_STAGE).v \
	  --tile-def $(TILE)/$(TILE_STAGE).def --work $(BUILD)/scan_flush/npe_top

# A copy of the tile netlist with the scan input of its first scan flop tied low, which breaks
# that flop's chain while the DEF still traces it whole.
scan-flush-bad:
	@mkdir -p $(BUILD)/scan_flush/bad
	@sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(TILE)/$(TILE_STAGE).v > $(BUILD)/scan_flush/bad/npe_tile.v
	@! cmp -s $(TILE)/$(TILE_STAGE).v $(BUILD)/scan_flush/bad/npe_tile.v || (echo "the bad copy did not change"; exit 1)
	@if $(SCAN_FLUSH) npe_tile $(BUILD)/scan_flush/bad/npe_tile.v $(TILE)/$(TILE_STAGE).def \
	  --work $(BUILD)/scan_flush/bad > $(BUILD)/scan_flush/bad/check.log; \
	then echo "scan flush passed a broken chain"; exit 1; \
	else grep -h "miss:\|^SCAN FLUSH" $(BUILD)/scan_flush/bad/check.log; echo "scan flush fails on a bad input, as it must"; fi

# hand-off SDC: every corner and mode matches the sign-off SDC's port slacks
handoff-sdc: $(addprefix $(TOP)/views/,$(addsuffix .ok,$(HANDOFF_SDC)))
	@echo "hand-off SDC: $(words $(HANDOFF_SDC)) files match the sign-off SDC's port slacks"

# A copy of the SS functional SDC with one det_ input 2 ps later, which must fail on that port.
handoff-sdc-bad: $(TOP)/views/npe_top_ss.func.sdc
	@mkdir -p $(BUILD)/handoff_sdc_bad
	@awk '!done && /^set_input_delay .* -max .*det_smp_valid/ { $$2 += 2; done = 1 } { print }' $< \
	  > $(BUILD)/handoff_sdc_bad/npe_top_ss.func.sdc
	@! cmp -s $< $(BUILD)/handoff_sdc_bad/npe_top_ss.func.sdc || (echo "the bad copy did not change"; exit 1)
	@if $(HANDOFF_SDC_CHECK) --corner SS --netlist $(TOP)/final.v --spef $(TOP)/npe_top_ss.spef \
	  --tile-lib $(TILE)/views/npe_tile_ss.lib --sign-off-sdc constraints/npe_top.func.sdc \
	  --handoff-sdc $(BUILD)/handoff_sdc_bad/npe_top_ss.func.sdc --work $(BUILD)/handoff_sdc_bad > $(BUILD)/handoff_sdc_bad/check.log; \
	then echo "hand-off SDC check passed a budget 2 ps off"; exit 1; \
	elif grep -q "miss: det_smp_valid setup" $(BUILD)/handoff_sdc_bad/check.log; \
	then grep -h "miss:\|^HANDOFF SDC" $(BUILD)/handoff_sdc_bad/check.log; echo "hand-off SDC check fails on a bad input, as it must"; \
	else cat $(BUILD)/handoff_sdc_bad/check.log; echo "hand-off SDC check failed, but not on the changed port"; exit 1; fi

# The top's Liberty at SS and FF against flat timing of the netlists and parasitics that the views
# were written from, at the det_ and ring ports.
LIBERTY_TOLERANCE_PS := 10
LIBERTY_CHECK = python3 flow/check_liberty.py --timer "$(FLAT_TIMER)" --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
  --top-netlist $(TOP)/final.v --tile-netlist $(TILE)/final.v \
  --top-spef '$(TOP)/npe_top_{corner}.spef' --tile-spef '$(TILE)/npe_tile_{corner}.spef'

liberty-check: $(TOP)/views/npe_top.lef $(TILE)/views/npe_tile.lef
	$(LIBERTY_CHECK) --lib '$(TOP)/views/npe_top_{corner}.lib' --work $(BUILD)/liberty_check

# A copy of the SS model whose setup at det_smp_valid is 20 ps shorter, which must fail on that
# port. It takes the flat figures of the last liberty-check where they are still current.
liberty-check-bad: $(TOP)/views/npe_top.lef $(TILE)/views/npe_tile.lef
	@mkdir -p $(BUILD)/liberty_check_bad
	@awk 'BEGIN { FS = OFS = "\"" } /^    pin\(/ { pin = /"det_smp_valid"/ } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /^      }$$/ { setup = 0 } \
	  setup && NF == 3 { count = split($$2, value, ","); $$2 = value[1] - 20; for (i = 2; i <= count; i++) $$2 = $$2 "," value[i] - 20 } \
	  { print }' $(TOP)/views/npe_top_ss.lib > $(BUILD)/liberty_check_bad/npe_top_ss.lib
	@! cmp -s $(TOP)/views/npe_top_ss.lib $(BUILD)/liberty_check_bad/npe_top_ss.lib || (echo "the bad copy did not change"; exit 1)
	@if $(LIBERTY_CHECK) --lib $(BUILD)/liberty_check_bad/npe_top_ss.lib --corners SS --reuse-flat $(BUILD)/liberty_check \
	  --work $(BUILD)/liberty_check_bad > $(BUILD)/liberty_check_bad/check.log; \
	then echo "Liberty check passed a model with a shortened setup"; exit 1; \
	elif grep -q "miss: SS det_smp_valid setup" $(BUILD)/liberty_check_bad/check.log; \
	then grep -h "miss:\|^LIBERTY CHECK" $(BUILD)/liberty_check_bad/check.log; echo "Liberty check fails on a bad input, as it must"; \
	else cat $(BUILD)/liberty_check_bad/check.log; echo "Liberty check failed, but not on the changed arc"; exit 1; fi

# The clock balance repeats on its own result: the final top's flat skew is within 2 ps of what
# the balance foretold, and a second pass on it gains at most 2 ps.
CLOCK_BALANCE_CHECK := python3 flow/npe_top/clock_balance.py --check $(TOP)/clock_swaps.tcl --tolerance-ps 2 --min-gain-ps 0.1

clock-balance-repeat: $(TOP)/clock_repeat/SS.txt
	$(CLOCK_BALANCE_CHECK) $(TOP)/clock_repeat/SS.txt $(TOP)/clock_repeat/FF.txt --out $(TOP)/clock_repeat/swaps.tcl

# The tables of the routed top before its balance, which must fail.
clock-balance-repeat-bad: $(TOP)/clock_swaps.tcl
	@mkdir -p $(BUILD)/clock_balance_bad
	@if $(CLOCK_BALANCE_CHECK) $(TOP)/clock_balance/SS.txt $(TOP)/clock_balance/FF.txt \
	  --out $(BUILD)/clock_balance_bad/swaps.tcl > $(BUILD)/clock_balance_bad/check.log; \
	then echo "clock balance check passed a layout without its balance"; exit 1; \
	elif grep -q "miss: .* foretold" $(BUILD)/clock_balance_bad/check.log; \
	then grep -h "miss:\|^CLOCK BALANCE REPEAT" $(BUILD)/clock_balance_bad/check.log; echo "clock balance check fails on a bad input, as it must"; \
	else cat $(BUILD)/clock_balance_bad/check.log; echo "clock balance check failed, but not on the foretold skew"; exit 1; fi

# every project check and every bad input, reporting all that fail
project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS) $(BAD_INPUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

.PHONY: $(PROJECT_CHECKS) $(BAD_INPUT_CHECKS) project-checks

# function checks of the sign-off command, each level in its own folder
SIGNOFF ?= signoff
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
# Extra options of the whole sign-off runs, such as --record, which renews runs/signoff.csv.
SIGNOFF_ARGS ?=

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
ci: model-test signoff-ci-tile signoff-ci-top reset-x reset-x-bad reset-x-idle-bad tapbus-idle tapbus-idle-bad \
  tapbus-delivery-bad ci-flow equiv-tile floorplan-check-tile spares-check-tile spares-bad early-tile early-top

.PHONY: floorplan-check-tile floorplan-check-top signoff-ci-tile signoff-ci-top model-test early-tile early-top ci

# README pictures: each level placed and routed, reduced; committed with these rules as their generator
doc/images/npe_top_placed.png: $(TOP)/place.png
	convert $< -resize 720x -strip $@

doc/images/npe_tile_placed.png: $(TILE)/place.png
	convert $< -resize 360x -strip $@

doc/images/npe_top_routed.png: $(TOP)/final.png
	convert $< -resize 720x -strip $@

doc/images/npe_tile_routed.png: $(TILE)/final.png
	convert $< -resize 360x -strip $@

doc/images/npe_top_spares.png: $(TOP)/spares.png
	convert $< -resize 1080x -strip $@

doc/images/npe_tile_spares.png: $(TILE)/spares.png
	convert $< -resize 540x -strip $@

pictures: doc/images/npe_top_placed.png doc/images/npe_tile_placed.png doc/images/npe_top_routed.png \
  doc/images/npe_tile_routed.png doc/images/npe_top_spares.png doc/images/npe_tile_spares.png

.PHONY: pictures

# Both levels keep release 1.3's pins: their abstracts against the pin lists of release 1.3's
# views, and a copy with one pin moved, which must fail.
LEF_PINS_CHECK := python3 flow/check_lef_pins.py

lef-pins: views-tile views-top
	$(LEF_PINS_CHECK) runs/release_1_3/npe_tile.pins $(TILE)/views/npe_tile.lef
	$(LEF_PINS_CHECK) runs/release_1_3/npe_top.pins $(TOP)/views/npe_top.lef

lef-pins-bad: views-top
	@mkdir -p $(BUILD)/lef_pins_bad
	@awk '/^  PIN det_tap_valid\[1\]$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 += 0.054; $$5 += 0.054; done = 1 } \
	  /^  END / { pin = 0 } { print }' $(TOP)/views/npe_top.lef > $(BUILD)/lef_pins_bad/npe_top.lef
	@! cmp -s $(TOP)/views/npe_top.lef $(BUILD)/lef_pins_bad/npe_top.lef || (echo "the bad copy did not change"; exit 1)
	@if $(LEF_PINS_CHECK) runs/release_1_3/npe_top.pins $(BUILD)/lef_pins_bad/npe_top.lef > $(BUILD)/lef_pins_bad/check.log; \
	then echo "pin check passed an abstract with a moved pin"; exit 1; \
	elif grep -q "miss: det_tap_valid\[1\]" $(BUILD)/lef_pins_bad/check.log; \
	then grep -h "miss:\|^LEF PINS" $(BUILD)/lef_pins_bad/check.log; echo "pin check fails on a bad input, as it must"; \
	else cat $(BUILD)/lef_pins_bad/check.log; echo "pin check failed, but not on the moved pin"; exit 1; fi

.PHONY: lef-pins lef-pins-bad

# Every level from its sources to GDS, the sign-off command on each, then the project's own
# checks; every step runs, and the target fails if any of them failed.
signoff: route-tile views-tile route-top views-top
	@status=0; \
	$(SIGNOFF) run signoff/npe_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/npe_tile || status=1; \
	$(SIGNOFF) run signoff/npe_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/npe_top || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

.PHONY: signoff
