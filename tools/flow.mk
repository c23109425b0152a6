# Tool commands of the flow. The Makefile names the targets; this file says which program runs
# each step: gatesyn for synthesis, laypnr for layout, eqcheck for equivalence, openroad for
# pictures, parasitic estimates, the extraction of the top's trial layout and the hand-off SDC,
# sta for flat timing and the hand-off checks.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
STA ?= sta

# flat timing of both levels: the timer runs the sessions, OpenROAD estimates placed parasitics
FLAT_TIMER := $(STA) -no_splash -threads 4 -exit
FLAT_ESTIMATOR := $(OPENROAD) -no_splash -threads 4 -exit

FLOW_COMMON := flow/common/setup.tcl flow/common/platform.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
comma := ,
space := $() $()

# $(call layout_stage,DESIGN,SCRIPT,STAGE[,ENV]): one laypnr session, its log beside the database
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1) $(3)"
	@start=$$(date +%s); \
	if DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) $(LAYPNR) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1; \
	then echo "   $(3) done in $$(( $$(date +%s) - start )) s"; \
	else tail -25 $(BUILD)/$(1)/$(3).log; echo "   $(3) failed, see $(BUILD)/$(1)/$(3).log"; exit 1; fi
endef

# synthesis
$(BUILD)/%/synth.v: tools/synth.tcl flow/common/platform.tcl constraints/%.func.sdc
	@mkdir -p $(@D)
	@echo "== $* synthesis"
	@start=$$(date +%s); \
	if $(GATESYN) tools/synth.tcl $* $(@D) $(THREADS) $(call design_files,$*) > $(@D)/synth.log 2>&1; \
	then echo "   synthesis done in $$(( $$(date +%s) - start )) s"; grep -h "FLOW-040" $(@D)/synth.log; \
	else tail -25 $(@D)/synth.log; echo "   synthesis failed, see $(@D)/synth.log"; exit 1; fi

# layout stages
PIN_FILES = flow/%/pins.tcl flow/common/frozen_pins.tcl runs/release_1_3/%.pins

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl $(PIN_FILES) constraints/%.func.sdc $(FLOW_COMMON)
	$(call layout_stage,$*,flow/$*/floorplan.tcl,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/floorplan.odb flow/%/pdn.tcl
	$(call layout_stage,$*,flow/$*/pdn.tcl,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/pdn.odb flow/common/scan.tcl
	$(call layout_stage,$*,flow/common/scan.tcl,scan)

$(BUILD)/%/spares.odb: $(BUILD)/%/scan.odb flow/common/spares.tcl flow/%/spare_sites.txt
	$(call layout_stage,$*,flow/common/spares.tcl,spares)

$(BUILD)/%/global_place.odb: $(BUILD)/%/spares.odb flow/common/global_place.tcl flow/common/scan_stitch.tcl \
  flow/common/trace.tcl flow/%/scan_settings.tcl flow/%/place_settings.tcl $(PIN_FILES)
	$(call layout_stage,$*,flow/common/global_place.tcl,global_place)

$(BUILD)/%/place.odb: $(BUILD)/%/global_place.odb flow/common/detail_place.tcl flow/common/report_timing.tcl
	$(call layout_stage,$*,flow/common/detail_place.tcl,detail_place)

# clock tree and routing, timed at SS and FF
LATE_STAGE_COMMON := flow/common/corners.tcl flow/common/report_stage.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/common/cts.tcl flow/%/cts_settings.tcl $(LATE_STAGE_COMMON) $(LAYOUT_HOOKS)
	$(call layout_stage,$*,flow/common/cts.tcl,cts)

$(BUILD)/%/global_route.odb: $(BUILD)/%/cts.odb flow/common/global_route.tcl flow/%/route_settings.tcl $(LATE_STAGE_COMMON)
	$(call layout_stage,$*,flow/common/global_route.tcl,global_route)

$(BUILD)/%/detail_route.odb: $(BUILD)/%/global_route.odb flow/common/detail_route.tcl flow/%/route_settings.tcl \
  $(LAYOUT_HOOKS)
	$(call layout_stage,$*,flow/common/detail_route.tcl,detail_route)

$(BUILD)/%/final.odb: $(BUILD)/%/detail_route.odb flow/common/final.tcl flow/%/route_settings.tcl $(LATE_STAGE_COMMON)
	$(call layout_stage,$*,flow/common/final.tcl,final)

# Clock balance of the routed tile: OpenROAD's extraction, timing of each corner in sta with what
# each threshold swap of a tree buffer or clock gate would change, the swaps that give the least
# spread of the registers' arrivals, and the final database with them.
TILE_BALANCE := $(BUILD)/npe_tile/clock_balance
$(BUILD)/npe_tile/clock_swaps.tcl: $(BUILD)/npe_tile/detail_route.odb flow/common/openroad_extract.tcl \
  flow/common/cut_resistance.tcl flow/npe_tile/clock_balance.tcl flow/npe_top/clock_balance.py constraints/npe_tile.func.sdc
	@mkdir -p $(TILE_BALANCE)
	@echo "== npe_tile clock balance"
	@DEF=$(BUILD)/npe_tile/detail_route.def SPEF=$(TILE_BALANCE)/tile.spef TILE_LEF= \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(TILE_BALANCE)/extract.log 2>&1 \
	  || (tail -20 $(TILE_BALANCE)/extract.log; exit 1)
	@for corner in SS FF; do \
	  CORNER=$$corner TILE_NETLIST=$(BUILD)/npe_tile/detail_route.v TILE_SPEF=$(TILE_BALANCE)/tile.spef \
	  OUT=$(TILE_BALANCE)/$$corner.txt $(STA) -no_splash -threads 4 -exit flow/npe_tile/clock_balance.tcl \
	  > $(TILE_BALANCE)/$$corner.log 2>&1 & \
	done; wait
	@for corner in SS FF; do grep -q "CLOCK BALANCE DONE $$corner" $(TILE_BALANCE)/$$corner.log \
	  || { tail -20 $(TILE_BALANCE)/$$corner.log; exit 1; }; done
	@python3 flow/npe_top/clock_balance.py $(TILE_BALANCE)/SS.txt $(TILE_BALANCE)/FF.txt --min-gain-ps 0.1 --out $@.tmp
	@mv $@.tmp $@

$(BUILD)/npe_tile/final.odb: $(BUILD)/npe_tile/detail_route.odb $(BUILD)/npe_tile/clock_swaps.tcl flow/common/final.tcl \
  flow/npe_tile/route_settings.tcl $(LATE_STAGE_COMMON) $(LAYOUT_HOOKS)
	$(call layout_stage,npe_tile,flow/common/final.tcl,final,SWAP_FILE=$(BUILD)/npe_tile/clock_swaps.tcl)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/detail_route.def: $(BUILD)/%/detail_route.odb ;
$(BUILD)/%/detail_route.v: $(BUILD)/%/detail_route.odb ;
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# GDS: the final DEF with the cells' layouts, merged by KLayout
PYTHON_EXE ?= python3
CELL_LEFS := $(shell echo 'source flow/common/platform.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
CELL_GDS := $(shell echo 'source flow/common/platform.tcl; puts [lmap vt $$vt_flavours { string cat $$asap7_dir/gds/asap7sc7p5t_28_ $$vt _220121a.gds }]' | tclsh)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/gds.py
	@echo "== $* gds"
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/common/gds.py --def $< --top $* --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) -o $@ > $(@D)/gds.log 2>&1; \
	then echo "   gds done in $$(( $$(date +%s) - start )) s"; \
	else tail -20 $(@D)/gds.log; echo "   gds failed, see $(@D)/gds.log"; rm -f $@; exit 1; fi

# top clock tree and routing, timed at the slow and fast corners
TOP_STAGE_COMMON := $(FLOW_COMMON) flow/npe_top/corners.tcl constraints/npe_top.func.sdc $(LAYOUT_HOOKS)

# Trial layout without a trim, beside the top's own folder, and the trim that it gives: routed
# minus estimated clock arrival at each tile pin and at the registers.
TOP_TRIAL := $(BUILD)/npe_top_trial
define trial_stage
	@echo "== npe_top trial $(2)"
	@start=$$(date +%s); \
	if DESIGN=npe_top BUILD_DIR=$(TOP_TRIAL) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) $(LAYPNR) -exit $(1) \
	  > $(TOP_TRIAL)/$(2).log 2>&1; \
	then echo "   $(2) done in $$(( $$(date +%s) - start )) s"; \
	else tail -25 $(TOP_TRIAL)/$(2).log; echo "   $(2) failed, see $(TOP_TRIAL)/$(2).log"; exit 1; fi
endef

$(BUILD)/npe_top/trunk_trim.tcl: $(BUILD)/npe_top/place.odb flow/npe_top/cts.tcl flow/npe_top/cts_settings.tcl \
  flow/npe_top/global_route.tcl flow/npe_top/detail_route.tcl flow/npe_top/route_settings.tcl flow/npe_top/trunk_trim.tcl \
  flow/common/openroad_extract.tcl \
  $(TOP_STAGE_COMMON)
	@rm -rf $(TOP_TRIAL); mkdir -p $(TOP_TRIAL); cp $< $(TOP_TRIAL)/place.odb
	$(call trial_stage,flow/npe_top/cts.tcl,cts,TRIM_FILE=)
	$(call trial_stage,flow/npe_top/global_route.tcl,global_route)
	$(call trial_stage,flow/npe_top/detail_route.tcl,detail_route)
	@echo "== npe_top trial extraction"
	@DEF=$(TOP_TRIAL)/detail_route.def SPEF=$(TOP_TRIAL)/final_SS.spef TILE_LEF=$(BUILD)/npe_tile/views/npe_tile.lef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(TOP_TRIAL)/extract.log 2>&1 \
	  || (tail -20 $(TOP_TRIAL)/extract.log; exit 1)
	$(call trial_stage,flow/npe_top/trunk_trim.tcl,trunk_trim,TRIM_FILE=$@.tmp TRIAL_SPEF=$(TOP_TRIAL)/final_SS.spef)
	@mv $@.tmp $@

$(BUILD)/npe_top/cts.odb: $(BUILD)/npe_top/place.odb $(BUILD)/npe_top/trunk_trim.tcl flow/npe_top/cts.tcl \
  flow/npe_top/cts_settings.tcl $(TOP_STAGE_COMMON)
	$(call layout_stage,npe_top,flow/npe_top/cts.tcl,cts,TRIM_FILE=$(BUILD)/npe_top/trunk_trim.tcl)

$(BUILD)/npe_top/global_route.odb: $(BUILD)/npe_top/cts.odb flow/npe_top/global_route.tcl flow/npe_top/route_settings.tcl \
  $(TOP_STAGE_COMMON)
	$(call layout_stage,npe_top,flow/npe_top/global_route.tcl,global_route)

$(BUILD)/npe_top/detail_route.odb: $(BUILD)/npe_top/global_route.odb flow/npe_top/detail_route.tcl \
  flow/npe_top/route_settings.tcl $(TOP_STAGE_COMMON)
	$(call layout_stage,npe_top,flow/npe_top/detail_route.tcl,detail_route)

# Clock balance of the routed top: OpenROAD's extraction of both levels, flat timing of each
# corner in sta with what each threshold swap of a clock pad or register root cell would change,
# the swaps that give the least skew, and the final database with them.
$(BUILD)/npe_tile/openroad.spef: $(BUILD)/npe_tile/final.odb flow/common/openroad_extract.tcl flow/common/cut_resistance.tcl
	@echo "== npe_tile OpenROAD extraction"
	@DEF=$(BUILD)/npe_tile/final.def SPEF=$@.tmp TILE_LEF= \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(BUILD)/npe_tile/openroad_extract.log 2>&1 \
	  || (tail -20 $(BUILD)/npe_tile/openroad_extract.log; exit 1)
	@mv $@.tmp $@

# OpenROAD's extraction of the final top, for its views and hand-off parasitics
# laypnr's extract_parasitics writes the same parasitics whether the cuts have resistance or
# not, so the views read OpenROAD's, which equal the sign-off command's.
$(BUILD)/npe_top/openroad.spef: $(BUILD)/npe_top/final.odb $(BUILD)/npe_tile/views/npe_tile.lef \
  flow/common/openroad_extract.tcl flow/common/cut_resistance.tcl
	@echo "== npe_top OpenROAD extraction"
	@DEF=$(BUILD)/npe_top/final.def SPEF=$@.tmp TILE_LEF=$(BUILD)/npe_tile/views/npe_tile.lef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(BUILD)/npe_top/openroad_extract.log 2>&1 \
	  || (tail -20 $(BUILD)/npe_top/openroad_extract.log; exit 1)
	@mv $@.tmp $@

CLOCK_BALANCE := $(BUILD)/npe_top/clock_balance
$(BUILD)/npe_top/clock_swaps.tcl: $(BUILD)/npe_top/detail_route.odb $(BUILD)/npe_tile/openroad.spef \
  flow/common/openroad_extract.tcl flow/npe_top/clock_balance.tcl flow/npe_top/clock_balance.py constraints/npe_top.func.sdc
	@mkdir -p $(CLOCK_BALANCE)
	@echo "== npe_top clock balance"
	@DEF=$(BUILD)/npe_top/detail_route.def SPEF=$(CLOCK_BALANCE)/top.spef TILE_LEF=$(BUILD)/npe_tile/views/npe_tile.lef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(CLOCK_BALANCE)/extract.log 2>&1 \
	  || (tail -20 $(CLOCK_BALANCE)/extract.log; exit 1)
	@for corner in SS FF; do \
	  CORNER=$$corner TILE_NETLIST=$(BUILD)/npe_tile/final.v TOP_NETLIST=$(BUILD)/npe_top/detail_route.v \
	  TILE_SPEF=$(BUILD)/npe_tile/openroad.spef TOP_SPEF=$(CLOCK_BALANCE)/top.spef OUT=$(CLOCK_BALANCE)/$$corner.txt \
	  $(STA) -no_splash -threads 4 -exit flow/npe_top/clock_balance.tcl > $(CLOCK_BALANCE)/$$corner.log 2>&1 & \
	done; wait
	@for corner in SS FF; do grep -q "CLOCK BALANCE DONE $$corner" $(CLOCK_BALANCE)/$$corner.log \
	  || { tail -20 $(CLOCK_BALANCE)/$$corner.log; exit 1; }; done
	@python3 flow/npe_top/clock_balance.py $(CLOCK_BALANCE)/SS.txt $(CLOCK_BALANCE)/FF.txt --min-gain-ps 0.1 --out $@.tmp
	@mv $@.tmp $@

$(BUILD)/npe_top/final.odb: $(BUILD)/npe_top/detail_route.odb $(BUILD)/npe_top/clock_swaps.tcl flow/npe_top/clock_eco.tcl \
  flow/npe_top/route_settings.tcl $(TOP_STAGE_COMMON)
	$(call layout_stage,npe_top,flow/npe_top/clock_eco.tcl,clock_eco,SWAP_FILE=$(BUILD)/npe_top/clock_swaps.tcl)

# The same tables on the final top, for the check that a second balance finds nothing to gain.
CLOCK_REPEAT := $(BUILD)/npe_top/clock_repeat
$(CLOCK_REPEAT)/SS.txt: $(BUILD)/npe_top/final.odb $(BUILD)/npe_tile/openroad.spef \
  flow/common/openroad_extract.tcl flow/npe_top/clock_balance.tcl constraints/npe_top.func.sdc
	@mkdir -p $(CLOCK_REPEAT)
	@echo "== npe_top clock balance tables of the final layout"
	@DEF=$(BUILD)/npe_top/final.def SPEF=$(CLOCK_REPEAT)/top.spef TILE_LEF=$(BUILD)/npe_tile/views/npe_tile.lef \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/openroad_extract.tcl > $(CLOCK_REPEAT)/extract.log 2>&1 \
	  || (tail -20 $(CLOCK_REPEAT)/extract.log; exit 1)
	@for corner in SS FF; do \
	  CORNER=$$corner TILE_NETLIST=$(BUILD)/npe_tile/final.v TOP_NETLIST=$(BUILD)/npe_top/final.v \
	  TILE_SPEF=$(BUILD)/npe_tile/openroad.spef TOP_SPEF=$(CLOCK_REPEAT)/top.spef OUT=$(CLOCK_REPEAT)/$$corner.txt.tmp \
	  $(STA) -no_splash -threads 4 -exit flow/npe_top/clock_balance.tcl > $(CLOCK_REPEAT)/$$corner.log 2>&1 & \
	done; wait
	@for corner in SS FF; do grep -q "CLOCK BALANCE DONE $$corner" $(CLOCK_REPEAT)/$$corner.log \
	  || { tail -20 $(CLOCK_REPEAT)/$$corner.log; exit 1; }; done
	@mv $(CLOCK_REPEAT)/FF.txt.tmp $(CLOCK_REPEAT)/FF.txt
	@mv $(CLOCK_REPEAT)/SS.txt.tmp $@

# checks on a stage's database, one session for each mode
$(BUILD)/%/checks.ok: $(BUILD)/%/global_place.odb flow/common/checks.tcl constraints/%.func.sdc constraints/%.shift.sdc
	$(call layout_stage,$*,flow/common/checks.tcl,checks_func,MODE=func STAGE=global_place)
	$(call layout_stage,$*,flow/common/checks.tcl,checks_shift,MODE=shift STAGE=global_place)
	@touch $@

# tile abstract and timing views, one session for each corner, on OpenROAD's extraction
$(BUILD)/npe_tile/views/npe_tile.lef: $(BUILD)/npe_tile/final.odb $(BUILD)/npe_tile/openroad.spef flow/npe_tile/views.tcl \
  constraints/npe_tile.func.sdc $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	$(call layout_stage,npe_tile,flow/npe_tile/views.tcl,views_SS,CORNER=SS SPEF=$(BUILD)/npe_tile/openroad.spef)
	$(call layout_stage,npe_tile,flow/npe_tile/views.tcl,views_TT,CORNER=TT SPEF=$(BUILD)/npe_tile/openroad.spef)
	$(call layout_stage,npe_tile,flow/npe_tile/views.tcl,views_FF,CORNER=FF SPEF=$(BUILD)/npe_tile/openroad.spef)

# top abstract, timing views and parasitics, one session for each corner, on OpenROAD's extraction
$(BUILD)/npe_top/views/npe_top.lef: $(BUILD)/npe_top/final.odb $(BUILD)/npe_top/openroad.spef flow/npe_top/views.tcl \
  constraints/npe_top.func.sdc $(FLOW_COMMON) $(LAYOUT_HOOKS)
	@mkdir -p $(@D)
	$(call layout_stage,npe_top,flow/npe_top/views.tcl,views_SS,CORNER=SS SPEF=$(BUILD)/npe_top/openroad.spef)
	$(call layout_stage,npe_top,flow/npe_top/views.tcl,views_TT,CORNER=TT SPEF=$(BUILD)/npe_top/openroad.spef)
	$(call layout_stage,npe_top,flow/npe_top/views.tcl,views_FF,CORNER=FF SPEF=$(BUILD)/npe_top/openroad.spef)

# hand-off SDC of one corner and mode, from an OpenROAD session on the routed top with its
# extracted parasitics and the tile views of that corner
# OpenROAD reads the sign-off SDC as sign-off does, and sta reads the written one.
HANDOFF_WRITER := $(OPENROAD) -no_splash -threads 2 -exit
HANDOFF_TIMER := $(STA) -no_splash -threads 2 -exit

$(BUILD)/npe_top/views/npe_top_%.sdc: $(BUILD)/npe_top/views/npe_top.lef $(BUILD)/npe_top/final.v \
  $(BUILD)/npe_tile/views/npe_tile.lef flow/npe_top/handoff_sdc.tcl constraints/npe_top.func.sdc constraints/npe_top.shift.sdc
	@echo "== npe_top hand-off SDC $*"
	@corner=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); \
	if MODE=$$mode CORNER=$$(echo $$corner | tr a-z A-Z) NETLIST=$(BUILD)/npe_top/final.v \
	  SPEF=$(BUILD)/npe_top/npe_top_$$corner.spef TILE_LIB=$(BUILD)/npe_tile/views/npe_tile_$$corner.lib \
	  TILE_LEF=$(BUILD)/npe_tile/views/npe_tile.lef OUT=$@.tmp \
	  $(HANDOFF_WRITER) flow/npe_top/handoff_sdc.tcl > $(@D)/handoff_sdc_$*.log 2>&1; \
	then mv $@.tmp $@; else tail -20 $(@D)/handoff_sdc_$*.log; rm -f $@.tmp; exit 1; fi

# layout pictures from the DEF, placed and routed
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/common/picture.tcl
	@echo "== $* picture"
	@DESIGN=$* BUILD_DIR=$(BUILD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/picture.log; exit 1)

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/common/picture.tcl
	@echo "== $* routed picture"
	@DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/common/picture.tcl \
	  > $(BUILD)/$*/picture_final.log 2>&1 || (tail -20 $(BUILD)/$*/picture_final.log; exit 1)

# each routed level with its spare cells highlighted; the selection needs the GUI
$(BUILD)/%/spares.png: $(BUILD)/%/final.def flow/common/spare_picture.tcl
	@echo "== $* spares picture"
	@DESIGN=$* BUILD_DIR=$(BUILD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/common/spare_picture.tcl \
	  > $(BUILD)/$*/picture_spares.log 2>&1 || (tail -20 $(BUILD)/$*/picture_spares.log; exit 1)

# equivalence of the tile's last CI netlist (scan chains stitched) with its RTL
.PHONY: equiv-tile
equiv-tile: $(BUILD)/npe_tile/eqcheck/pass

# The chains are compared in functional mode: scan_en is held low, and scan_out comes off both
# designs. eqcheck wants real paths, with its inputs one folder below the one it runs in.
CELL_LIBS_SS := $(shell echo 'source flow/common/platform.tcl; puts [cell_libraries SS]' | tclsh)

$(BUILD)/npe_tile/eqcheck/pass: $(BUILD)/npe_tile/global_place.v $(BUILD)/npe_tile/synth.v tools/eqcheck_tile.yaml
	@echo "== npe_tile eqcheck"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@$(GATESYN) ref --top npe_tile $(addprefix --lib ,$(CELL_LIBS_SS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(call design_files,npe_tile) > $(@D)/ref.log 2>&1 \
	  || (tail -20 $(@D)/ref.log; exit 1)
	@sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	  $(BUILD)/npe_tile/global_place.v > $(@D)/in/net.v
	@! grep -q scan_out $(@D)/in/net.v || (echo "   scan_out is still in the netlist copy"; exit 1)
	@cp -r $(BUILD)/npe_tile/stages $(@D)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIBS_SS),'$(lib)')))|" tools/eqcheck_tile.yaml > $(@D)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(@D)) && \
	if $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	then echo "   eqcheck passed in $$(( $$(date +%s) - start )) s"; touch pass; \
	else tail -30 eqcheck.log; echo "   eqcheck failed, see $(@D)/eqcheck.log"; exit 1; fi
