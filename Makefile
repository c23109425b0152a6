# Wroxham-NPE build; the tool commands stand in tools/flow.mk

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# RTL of each level, in the order that its design file lists it. DESIGN_JSON_<level> names another
# design file, as the checks of the ECO's top do.
design_json = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_files = $(call json_files,$(call design_json,$(1)))

TILE := $(BUILD)/npe_tile
TOP := $(BUILD)/npe_top

# ECO 1 of release 1.3: its patched sources and its top, built on release 1.2's
ECO1 := $(BUILD)/eco1
ECO1_DESIGN := designs/npe_top_eco1.json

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

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(if $(ECO_BUILD),,handoff-eco1)
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@echo "== npe_top hand-off in $(HANDOFF): $(words $(HANDOFF_FILES)) files"

# the same views of the ECO's top, with the tile's, in a folder of their own
handoff-eco1: eco1-views
	@$(ECO1_MAKE) handoff HANDOFF=$(HANDOFF)/eco1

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

.PHONY: handoff handoff-eco1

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

# Project checks of what the sign-off command does not measure. Each runs on the routed level
# once its final DEF exists, on the placed one until then, and once on a bad input, which must fail.
level_stage = $(if $(wildcard $(BUILD)/$(1)/final.def),final,place)
TILE_STAGE = $(call level_stage,npe_tile)
TOP_STAGE = $(call level_stage,npe_top)
PROJECT_CHECKS := flat-timing shares scan-flush-tile scan-flush-top reset-x handoff-sdc liberty-check clock-balance-repeat
BAD_INPUT_CHECKS := flat-timing-bad shares-bad scan-flush-bad reset-x-bad handoff-sdc-bad liberty-check-bad \
  clock-balance-repeat-bad
# The ECO's build checks release 1.3's idle value in the reset run and in a run of the tap bus
# alone under random updates and resets, which also follows every update, and fails bad copies.
ifdef ECO_BUILD
PROJECT_CHECKS += tapbus-idle
BAD_INPUT_CHECKS += reset-x-idle-bad tapbus-idle-bad tapbus-delivery-bad
endif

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
# The flow's record of hold cells, where it keeps one, is held to the name that the check counts.
SHARES_CHECK := python3 flow/check_shares.py
hold_record = $(if $(wildcard $(BUILD)/$(1)/hold_cells.txt),--hold-record $(BUILD)/$(1)/hold_cells.txt)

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
	@if $(SHARES_CHECK) npe_tile $(BUILD)/shares_bad/npe_tile.def > $(BUILD)/shares_bad/check.log; \
	then echo "shares check passed a tile of SLVT cells"; exit 1; \
	else grep -h "miss:\|^hold" $(BUILD)/shares_bad/check.log; echo "shares check fails on a bad input, as it must"; fi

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
CLOCK_BALANCE_CHECK := python3 flow/npe_top/clock_balance.py --check $(TOP)/clock_swaps.tcl --tolerance-ps 2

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
ci: model-test signoff-ci-tile signoff-ci-top signoff-ci-eco1 eco1-bench-bad eco1-reset-x eco1-tapbus-idle ci-flow equiv-tile floorplan-check-tile early-tile \
  early-top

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

doc/images/npe_top_eco1_area.png: $(ECO1)/npe_top/eco1_area.png
	convert $< -resize 900x -strip $@

pictures: doc/images/npe_top_placed.png doc/images/npe_tile_placed.png doc/images/npe_top_routed.png \
  doc/images/npe_tile_routed.png doc/images/npe_top_eco1_area.png

.PHONY: pictures

# ECO 1 of release 1.3, a quiet tap bus, on release 1.2's routed top
# The patches apply to copies of the RTL and the benches in $(ECO1), which the ECO's design file
# names. The ECO's top is built in $(ECO1)/npe_top beside a link to the tile, so that the rules of
# the GDS, the views, the hand-off and the project checks serve it with BUILD=$(ECO1). There,
# ECO_BUILD keeps its final database as the ECO script wrote it, and the start's clock balance
# stands for its own; command-line variables reach the nested makes of the checks, where -o
# options would not.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) ECO_BUILD=1 DESIGN_JSON_npe_top=$(ECO1_DESIGN) \
  SIGNOFF_TILE_DIR=$(BUILD)/signoff/npe_tile SIGNOFF_TOP_DIR=$(BUILD)/signoff/npe_top_eco1 \
  RESET_X_ARGS=+tap_idle_zero

$(ECO1)/sources.ok: eco/eco1/rtl.patch eco/eco1/bench.patch $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)
	@rm -rf $(ECO1)/rtl $(ECO1)/tb && mkdir -p $(ECO1)
	@cp -r rtl tb $(ECO1)/
	@patch -p1 -s -d $(ECO1) < eco/eco1/rtl.patch
	@patch -p1 -s -d $(ECO1) < eco/eco1/bench.patch
	@touch $@

$(ECO1)/npe_top/synth.v: $(ECO1)/sources.ok $(ECO1_DESIGN)

eco1: $(ECO1)/npe_top/final.odb $(ECO1)/npe_top/synth.v
	@$(ECO1_MAKE) $(ECO1)/npe_top/final.gds

eco1-views: eco1
	@$(ECO1_MAKE) $(ECO1)/npe_top/views/npe_top.lef

.PHONY: eco1 eco1-views

# The ECO's abstract keeps every pin of release 1.2's; a copy with one pin moved must fail.
LEF_PINS_CHECK := python3 flow/check_lef_pins.py

eco1-lef-pins: eco1-views views-top
	$(LEF_PINS_CHECK) $(TOP)/views/npe_top.lef $(ECO1)/npe_top/views/npe_top.lef

eco1-lef-pins-bad: eco1-views
	@mkdir -p $(ECO1)/lef_pins_bad
	@awk '/^  PIN det_tap_valid\[1\]$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 += 0.054; $$5 += 0.054; done = 1 } \
	  /^  END / { pin = 0 } { print }' $(ECO1)/npe_top/views/npe_top.lef > $(ECO1)/lef_pins_bad/npe_top.lef
	@! cmp -s $(ECO1)/npe_top/views/npe_top.lef $(ECO1)/lef_pins_bad/npe_top.lef || (echo "the bad copy did not change"; exit 1)
	@if $(LEF_PINS_CHECK) $(TOP)/views/npe_top.lef $(ECO1)/lef_pins_bad/npe_top.lef > $(ECO1)/lef_pins_bad/check.log; \
	then echo "pin check passed an abstract with a moved pin"; exit 1; \
	elif grep -q "miss: det_tap_valid\[1\]" $(ECO1)/lef_pins_bad/check.log; \
	then grep -h "miss:\|^LEF PINS" $(ECO1)/lef_pins_bad/check.log; echo "pin check fails on a bad input, as it must"; \
	else cat $(ECO1)/lef_pins_bad/check.log; echo "pin check failed, but not on the moved pin"; exit 1; fi

# The four-state reset run of the ECO's RTL with release 1.3's idle value, and its bad input.
eco1-reset-x: $(ECO1)/sources.ok
	@$(ECO1_MAKE) reset-x reset-x-idle-bad

# The tap bus of the ECO's RTL alone, under random updates and resets, and its bad inputs.
eco1-tapbus-idle: $(ECO1)/sources.ok
	@$(ECO1_MAKE) tapbus-idle tapbus-idle-bad tapbus-delivery-bad

.PHONY: eco1-reset-x eco1-tapbus-idle

# The patched bench on release 1.2's RTL must fail on its new check.
ECO1_BENCH_BAD := $(ECO1)/bench_on_release_1_2

eco1-bench-bad: $(ECO1)/sources.ok
	@mkdir -p $(ECO1_BENCH_BAD)
	@sed -e 's|^tb/npe_tb.sv|$(ECO1)/tb/npe_tb.sv|' tb/files.f > $(ECO1_BENCH_BAD)/files.f
	@! cmp -s tb/files.f $(ECO1_BENCH_BAD)/files.f || (echo "the bench list did not change"; exit 1)
	@$(MAKE) --no-print-directory bench-verilator-workload BENCH_DIR=$(ECO1_BENCH_BAD) BENCH_FILES=$(ECO1_BENCH_BAD)/files.f \
	  > $(ECO1_BENCH_BAD)/check.log 2>&1; \
	if grep -q "tap fields not 0" $(ECO1_BENCH_BAD)/verilator/workload.log; \
	then grep -h -m 1 "tap fields not 0" $(ECO1_BENCH_BAD)/verilator/workload.log; \
	  echo "the patched bench fails on release 1.2's RTL, as it must"; \
	else tail -20 $(ECO1_BENCH_BAD)/check.log; echo "the patched bench did not fail on its new check"; exit 1; fi

# Release 1.2 still builds to run 27's files; the ECO's top in their place must fail.
DIGEST_CHECK := python3 flow/gds_digest.py --check runs/release_1_2.sha256

release-1-2-digests: route-tile route-top
	$(DIGEST_CHECK) --root $(BUILD)

release-1-2-digests-bad: eco1
	@if $(DIGEST_CHECK) --root $(ECO1) > $(ECO1)/digests_bad.log; \
	then echo "digest check passed the ECO's top as release 1.2's"; exit 1; \
	elif grep -q "miss: npe_top/final.def" $(ECO1)/digests_bad.log; \
	then grep -h "miss:\|^DIGESTS" $(ECO1)/digests_bad.log; echo "digest check fails on a bad input, as it must"; \
	else cat $(ECO1)/digests_bad.log; echo "digest check failed, but not on the top's DEF"; exit 1; fi

.PHONY: eco1-lef-pins eco1-lef-pins-bad eco1-bench-bad release-1-2-digests release-1-2-digests-bad

signoff-ci-eco1: $(ECO1)/sources.ok
	$(SIGNOFF) run signoff/npe_top_eco1.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci-npe_top_eco1

.PHONY: signoff-ci-eco1

# Every level from its sources to GDS, the ECO included, the sign-off command on each, then the
# project's own checks on release 1.2 and on the ECO's top; every step runs, and the target fails
# if any of them failed. The ECO top's sign-off runs beside release 1.2's checks, which read none
# of its files, and its report follows theirs.
ECO1_SIGNOFF_LOG := $(BUILD)/signoff/npe_top_eco1.log

signoff: route-tile views-tile route-top eco1
	@status=0; \
	$(SIGNOFF) run signoff/npe_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/npe_tile || status=1; \
	$(SIGNOFF) run signoff/npe_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/npe_top || status=1; \
	echo "== sign-off of the ECO's top, beside the project checks of release 1.2"; \
	$(SIGNOFF) run signoff/npe_top_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/npe_top_eco1 \
	  > $(ECO1_SIGNOFF_LOG) 2>&1 & eco_signoff=$$!; \
	$(MAKE) -k project-checks || status=1; \
	wait $$eco_signoff || status=1; \
	echo "== sign-off of the ECO's top"; cat $(ECO1_SIGNOFF_LOG); \
	echo "== project checks of the ECO's top"; \
	$(ECO1_MAKE) -k project-checks || status=1; \
	$(MAKE) -k eco1-lef-pins eco1-lef-pins-bad eco1-bench-bad release-1-2-digests release-1-2-digests-bad || status=1; \
	exit $$status

.PHONY: signoff
