# Simulation of the testbenches with Poppy

BUILD ?= build
SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= $(or $(THREADS),4)
SIM_PERIOD_NS ?= 0.889
SIM_RTL = $(sort $(wildcard rtl/*.v))
SIM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
SIM_TOP_BENCH := tb/lta_ref_model.sv tb/lta_top_tb.sv
SIM_LANE_BENCH := tb/lta_ref_model.sv tb/lane_search_tb.sv
SIM_POPPY = poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# Runs of the top-level bench, named as signoff names them but with a dash before the seed
SIM_RUNS := workload lock fields handshake history timestamp stream core_reset core_reset_sweep reg_reset both_resets random-1 random-2
sim_plusargs = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1))

# Lane-level search bench at each accepted search width, base lock rule unless overridden
SIM_LANE_OFFSETS := 8 16 32
LANE_PLUSARGS ?= +lock_markers=2 +drop_misses=3

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS
define sim_run
	@mkdir -p $(SIM_DIR)
	@echo "$(1): $(2)"
	@$(SIM_POPPY) $(3) > $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(SIM_DIR)/$(1).log | grep -qx "BENCH PASS"; then \
	    echo "$(1): passed"; \
	else \
	    grep -m 20 "^ERROR" $(SIM_DIR)/$(1).log; \
	    echo "$(1): failed with exit status $$status, see $(SIM_DIR)/$(1).log"; \
	    exit 1; \
	fi
endef

.PHONY: sim sim-lane $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-lane-,$(SIM_LANE_OFFSETS))

sim: $(addprefix sim-,$(SIM_RUNS)) sim-lane

sim-lane: $(addprefix sim-lane-,$(SIM_LANE_OFFSETS))

$(addprefix sim-lane-,$(SIM_LANE_OFFSETS)): sim-lane-%:
	$(call sim_run,lane_$*,lane search bench at $* offsets per cycle,--top lane_search_tb -G OFFSETS_PER_CYCLE=$* \
	    $(SIM_LANE_BENCH) $(SIM_RTL) $(SIM_MODELS) $(LANE_PLUSARGS) +period_ns=$(SIM_PERIOD_NS))

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	$(call sim_run,$*,top bench run $*,--top lta_top_tb $(SIM_TOP_BENCH) $(SIM_RTL) $(SIM_MODELS) \
	    $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD_NS))
