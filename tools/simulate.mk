# Simulator commands for the top-level testbench: Poppy (four states) and Verilator.
#   make bench            every run in Poppy
#   make bench-verilator  every run in Verilator, as sign-off builds it
#   make bench-poppy-NAME or bench-verilator-NAME for one run
# A run named CASE+CASE runs those cases back to back in one simulation (+test=CASE,CASE), as
# the bench plusargs of designs/npe_top.json do.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
VERILATOR ?= verilator

BENCH_TOP := npe_tb
BENCH_RUNS := workload random bypass lags scan_shift+head ring rst_edges+rst_main rst_ring rst_both \
  forget drops parking_full+streams
BENCH_PERIOD_NS ?= 1.0
BENCH_SEED ?= 1
BENCH_DIR := $(BUILD)/bench

# The ICG model is read where the kit keeps it.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# source list of the bench
BENCH_FILES ?= tb/files.f
BENCH_SOURCES := $(shell sed -e 's://.*::' $(BENCH_FILES))

# rst_both starts the block from a random state
POPPY_START_rst_both := --two-state=random:$(BENCH_SEED) --two-state-module npe_top
VERILATOR_START_rst_both := +verilator+rand+reset+2 +verilator+seed+7

comma := ,


# A run passes when the simulator exits with 0 and its last line, the simulators' own report aside,
# is BENCH PASS. Poppy reports a failed assertion of the design and runs on, so only its exit code
# shows it.
# $(call bench_verdict,LOG,NAME,EXIT_CODE)
define bench_verdict
if [ $(3) -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; \
then echo "   $(2) passed in $$(( $$(date +%s) - start )) s"; \
else tail -n 12 $(1); echo "   $(2) failed (exit code $(3)), see $(1)"; exit 1; fi
endef

.PHONY: bench bench-verilator $(BENCH_RUNS:%=bench-poppy-%) $(BENCH_RUNS:%=bench-verilator-%)

bench: $(BENCH_RUNS:%=bench-poppy-%)

bench-verilator: $(BENCH_RUNS:%=bench-verilator-%)

# Poppy compiles and runs in one call
$(BENCH_RUNS:%=bench-poppy-%): bench-poppy-%: $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "== bench $* (Poppy)"
	@start=$$(date +%s); \
	$(POPPY) sim -f $(BENCH_FILES) $(BENCH_CELLS) --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --seed $(BENCH_SEED) $(POPPY_START_$*) +test=$(subst +,$(comma),$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/poppy/$*.log 2>&1; code=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/poppy/$*.log,$*,$$code)

# Verilator builds once, then runs from the project root
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@echo "== bench build (Verilator)"
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
	  -f $(BENCH_FILES) $(BENCH_CELLS) -Mdir $(@D) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

$(BENCH_RUNS:%=bench-verilator-%): bench-verilator-%: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@echo "== bench $* (Verilator)"
	@start=$$(date +%s); \
	$< +test=$(subst +,$(comma),$*) $(VERILATOR_START_$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/verilator/$*.log 2>&1; code=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,$*,$$code)

# Scan shift through every chain of a netlist, in Verilator with the kit's cell models
SCAN_FLUSH_SIMULATOR := $(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique

# Four-state reset run of the RTL top in Poppy: both resets at their minimum length from an
# unknown start, then no control output may be unknown. The kit's cell models come last, since
# they set a timescale of their own.
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_SOURCES = $(call design_files,npe_top) rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv \
  tests/reset_x_tb.sv

# plusargs of the reset run: +tap_idle_zero checks the tap lanes' idle value from cycle q + 3
RESET_X_ARGS ?= +tap_idle_zero

# $(call reset_x_run,SOURCES,LOG)
define reset_x_run
$(POPPY) sim $(1) $(BENCH_CELLS) --top reset_x_tb --timescale 1ns/1ps --seed $(BENCH_SEED) $(RESET_X_ARGS) > $(2) 2>&1
endef

.PHONY: reset-x reset-x-bad

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "== reset from an unknown start (Poppy)"
	@$(call reset_x_run,$(RESET_X_SOURCES),$(RESET_X_DIR)/reset_x.log); code=$$?; \
	grep -h "^unknown before\|^resets released\|^tap lanes idle\|tap fields not 0\|^RESET X" $(RESET_X_DIR)/reset_x.log | cut -c1-240; \
	if [ $$code -eq 0 ] && tail -n 5 $(RESET_X_DIR)/reset_x.log | grep -q "^RESET X PASS"; then :; \
	else echo "RESET X FAIL: see $(RESET_X_DIR)/reset_x.log"; exit 1; fi

# The same run on a copy of the tap bus whose output stations keep no reset, which must fail.
RESET_X_TAPBUS = $(filter %/npe_tapbus.sv,$(RESET_X_SOURCES))
reset-x-bad:
	@mkdir -p $(RESET_X_DIR)/bad
	@sed -e "s/station_valid <= '0;/station_valid <= station_valid;/" \
	  -e 's/station_valid <= arrive_valid;/station_valid <= station_valid ^ arrive_valid;/' \
	  $(RESET_X_TAPBUS) > $(RESET_X_DIR)/bad/npe_tapbus.sv
	@! cmp -s $(RESET_X_TAPBUS) $(RESET_X_DIR)/bad/npe_tapbus.sv || (echo "the bad copy did not change"; exit 1)
	@echo "== reset from an unknown start, tap bus without its reset (Poppy)"
	@if $(call reset_x_run,$(patsubst $(RESET_X_TAPBUS),$(RESET_X_DIR)/bad/npe_tapbus.sv,$(RESET_X_SOURCES)),$(RESET_X_DIR)/bad.log); \
	then echo "the reset run passed a tap bus without reset"; exit 1; \
	else grep -h "^RESET X\|control output unknown" $(RESET_X_DIR)/bad.log; echo "the reset run fails on a bad input, as it must"; fi

# With +tap_idle_zero, the same run on a copy of the tap bus whose lane bit ignores the lane's
# valid, which must fail on the idle value.
.PHONY: reset-x-idle-bad
reset-x-idle-bad:
	@mkdir -p $(RESET_X_DIR)/idle_bad
	@sed -e "s/{1'(lane) \& station_valid\[0\],/{1'(lane),/" \
	  $(RESET_X_TAPBUS) > $(RESET_X_DIR)/idle_bad/npe_tapbus.sv
	@! cmp -s $(RESET_X_TAPBUS) $(RESET_X_DIR)/idle_bad/npe_tapbus.sv || (echo "the bad copy did not change"; exit 1)
	@case "$(RESET_X_ARGS)" in *+tap_idle_zero*) ;; *) echo "the idle value is not checked: RESET_X_ARGS lacks +tap_idle_zero"; exit 1;; esac
	@echo "== reset from an unknown start, lane bit without the lane's valid (Poppy)"
	@if $(call reset_x_run,$(patsubst $(RESET_X_TAPBUS),$(RESET_X_DIR)/idle_bad/npe_tapbus.sv,$(RESET_X_SOURCES)),$(RESET_X_DIR)/idle_bad.log); \
	  tail -n 5 $(RESET_X_DIR)/idle_bad.log | grep -q "^RESET X PASS"; \
	then echo "the reset run passed a lane bit without the lane's valid"; exit 1; \
	elif grep -q "tap fields not 0" $(RESET_X_DIR)/idle_bad.log; \
	then grep -h "^RESET X\|tap fields not 0" $(RESET_X_DIR)/idle_bad.log | cut -c1-240; echo "the reset run fails on a bad input, as it must"; \
	else tail -n 20 $(RESET_X_DIR)/idle_bad.log; echo "the reset run failed, but not on the idle value"; exit 1; fi

# The tap bus behind the main reset synchronizer with random updates and resets: the idle value in
# every cycle from q + 3 of the first reset on, and every update delivered, one due in q + 2 included
TAPBUS_IDLE_DIR := $(BUILD)/tapbus_idle
TAPBUS_IDLE_SOURCES = $(filter %/npe_pkg.sv %/npe_clock_gate.sv %/npe_reset_sync.sv %/npe_pipe_reg.sv %/npe_tapbus.sv,$(call design_files,npe_top)) \
  tests/tapbus_idle_tb.sv
TAPBUS_IDLE_TAPBUS = $(filter %/npe_tapbus.sv,$(TAPBUS_IDLE_SOURCES))

# $(call tapbus_idle_run,SOURCES,LOG)
define tapbus_idle_run
$(POPPY) sim $(1) $(BENCH_CELLS) --top tapbus_idle_tb --timescale 1ns/1ps --seed $(BENCH_SEED) > $(2) 2>&1
endef

.PHONY: tapbus-idle tapbus-idle-bad tapbus-delivery-bad

tapbus-idle:
	@mkdir -p $(TAPBUS_IDLE_DIR)
	@echo "== tap bus idle value under random updates and resets (Poppy)"
	@$(call tapbus_idle_run,$(TAPBUS_IDLE_SOURCES),$(TAPBUS_IDLE_DIR)/tapbus_idle.log); code=$$?; \
	grep -h "cycles, .* updates\|tap fields not 0\|tap bus delivery\|^TAPBUS\|only .* resets" $(TAPBUS_IDLE_DIR)/tapbus_idle.log | cut -c1-240; \
	if [ $$code -eq 0 ] && tail -n 5 $(TAPBUS_IDLE_DIR)/tapbus_idle.log | grep -q "^TAPBUS PASS"; then :; \
	else echo "TAPBUS FAIL: see $(TAPBUS_IDLE_DIR)/tapbus_idle.log"; exit 1; fi

# The same run on a copy whose last station has no clear of its own, which must fail.
tapbus-idle-bad:
	@mkdir -p $(TAPBUS_IDLE_DIR)/bad
	@sed -e "s/npe_pipe_reg #(.WIDTH(DATA_W), .CLEAR(1'b1)) u_station_reg/npe_pipe_reg #(.WIDTH(DATA_W), .CLEAR(column != 0)) u_station_reg/" \
	  $(TAPBUS_IDLE_TAPBUS) > $(TAPBUS_IDLE_DIR)/bad/npe_tapbus.sv
	@! cmp -s $(TAPBUS_IDLE_TAPBUS) $(TAPBUS_IDLE_DIR)/bad/npe_tapbus.sv || (echo "the bad copy did not change"; exit 1)
	@echo "== tap bus idle value, last station without its clear (Poppy)"
	@if $(call tapbus_idle_run,$(patsubst $(TAPBUS_IDLE_TAPBUS),$(TAPBUS_IDLE_DIR)/bad/npe_tapbus.sv,$(TAPBUS_IDLE_SOURCES)),$(TAPBUS_IDLE_DIR)/bad.log); \
	  tail -n 5 $(TAPBUS_IDLE_DIR)/bad.log | grep -q "^TAPBUS PASS"; \
	then echo "the tap bus run passed a last station without its clear"; exit 1; \
	elif grep -q "tap fields not 0" $(TAPBUS_IDLE_DIR)/bad.log; \
	then grep -h "^TAPBUS IDLE\|tap fields not 0" $(TAPBUS_IDLE_DIR)/bad.log | cut -c1-240; echo "the tap bus run fails on a bad input, as it must"; \
	else tail -n 20 $(TAPBUS_IDLE_DIR)/bad.log; echo "the tap bus run failed, but not on the idle value"; exit 1; fi

# The same run on a copy that inserts in every cycle, whose scoreboard must fail.
tapbus-delivery-bad:
	@mkdir -p $(TAPBUS_IDLE_DIR)/delivery_bad
	@sed -e "s/assign insert = phase == '0;/assign insert = 1'b1;/" \
	  $(TAPBUS_IDLE_TAPBUS) > $(TAPBUS_IDLE_DIR)/delivery_bad/npe_tapbus.sv
	@! cmp -s $(TAPBUS_IDLE_TAPBUS) $(TAPBUS_IDLE_DIR)/delivery_bad/npe_tapbus.sv || (echo "the bad copy did not change"; exit 1)
	@echo "== tap bus delivery, insert in every cycle (Poppy)"
	@if $(call tapbus_idle_run,$(patsubst $(TAPBUS_IDLE_TAPBUS),$(TAPBUS_IDLE_DIR)/delivery_bad/npe_tapbus.sv,$(TAPBUS_IDLE_SOURCES)),$(TAPBUS_IDLE_DIR)/delivery_bad.log); \
	  tail -n 5 $(TAPBUS_IDLE_DIR)/delivery_bad.log | grep -q "^TAPBUS PASS"; \
	then echo "the tap bus run passed a bus that inserts in every cycle"; exit 1; \
	elif grep -q "tap bus delivery" $(TAPBUS_IDLE_DIR)/delivery_bad.log; \
	then grep -h "^TAPBUS DELIVERY\|tap bus delivery" $(TAPBUS_IDLE_DIR)/delivery_bad.log | cut -c1-240; echo "the tap bus run fails on a bad input, as it must"; \
	else tail -n 20 $(TAPBUS_IDLE_DIR)/delivery_bad.log; echo "the tap bus run failed, but not on delivery"; exit 1; fi

# The tile's own testbench, with npe_tile alone as its design
#   make bench-tile            every run in Poppy
#   make bench-tile-verilator  every run in Verilator, as sign-off builds it
TILE_BENCH_TOP := npe_tile_tb
TILE_BENCH_RUNS := workload queue bypass enable context forget reset
TILE_BENCH_DIR := $(BUILD)/bench_tile
TILE_BENCH_SOURCES = $(call design_files,npe_tile) tb/npe_tile_tb.sv

# the reset run starts the tile from a random state
POPPY_TILE_START_reset := --two-state=random:$(BENCH_SEED) --two-state-module npe_tile
VERILATOR_TILE_START_reset := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: bench-tile bench-tile-verilator $(TILE_BENCH_RUNS:%=bench-tile-poppy-%) \
  $(TILE_BENCH_RUNS:%=bench-tile-verilator-%)

bench-tile: $(TILE_BENCH_RUNS:%=bench-tile-poppy-%)

bench-tile-verilator: $(TILE_BENCH_RUNS:%=bench-tile-verilator-%)

$(TILE_BENCH_RUNS:%=bench-tile-poppy-%): bench-tile-poppy-%: $(TILE_BENCH_SOURCES)
	@mkdir -p $(TILE_BENCH_DIR)/poppy
	@echo "== tile bench $* (Poppy)"
	@start=$$(date +%s); \
	$(POPPY) sim $(TILE_BENCH_SOURCES) $(BENCH_CELLS) --top $(TILE_BENCH_TOP) --timescale 1ns/1ps \
	  --seed $(BENCH_SEED) $(POPPY_TILE_START_$*) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  > $(TILE_BENCH_DIR)/poppy/$*.log 2>&1; code=$$?; \
	$(call bench_verdict,$(TILE_BENCH_DIR)/poppy/$*.log,$*,$$code)

$(TILE_BENCH_DIR)/verilator/V$(TILE_BENCH_TOP): $(TILE_BENCH_SOURCES)
	@mkdir -p $(@D)
	@echo "== tile bench build (Verilator)"
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module $(TILE_BENCH_TOP) \
	  $(TILE_BENCH_SOURCES) $(BENCH_CELLS) -Mdir $(@D) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

$(TILE_BENCH_RUNS:%=bench-tile-verilator-%): bench-tile-verilator-%: $(TILE_BENCH_DIR)/verilator/V$(TILE_BENCH_TOP)
	@echo "== tile bench $* (Verilator)"
	@start=$$(date +%s); \
	$< +test=$* $(VERILATOR_TILE_START_$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(TILE_BENCH_DIR)/verilator/$*.log 2>&1; code=$$?; \
	$(call bench_verdict,$(TILE_BENCH_DIR)/verilator/$*.log,$*,$$code)
