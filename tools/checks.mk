# Target checks that sign-off does not make

BUILD ?= build
PYTHON ?= python3 -B
CHECK_SIMULATOR := poppy
CHECKS := $(BUILD)/checks
CHECK_SIM_TIMEOUT ?= 3600
CHECK_SEED ?= 1

# The top that the hierarchy checks and benches take, its partition count and the benches' defines
TOP_MODULE ?= lta_top
SCAN_PARTITIONS ?= 4
CHECK_TB_DEFINES ?=
tb_defines = $(foreach define,$(CHECK_TB_DEFINES),-D $(define))

# Floorplan and scan targets of a placed or routed level
BLOCK ?= lta_quad
STAGE ?= place
FLOORPLAN_DEF ?= $(BUILD)/$(BLOCK)/$(if $(filter route,$(STAGE)),6_final,3_place).def
FLOORPLAN_SETTINGS ?= flow/$(BLOCK)/setup.tcl
FLOORPLAN_PENDING ?= signoff/pending
QUAD_LEF ?= $(BUILD)/lta_quad/views/lta_quad.lef
chain_file = $(BUILD)/$(1)/scan_chains.txt
QUAD_CHAINS ?= $(call chain_file,lta_quad)
TOP_CHAINS ?= $(call chain_file,lta_top)
FLOORPLAN_CHAINS ?= $(call chain_file,$(BLOCK))

# Final netlists and parasitics of both levels from the hand-off views; {role} is slow, typical or fast
QUAD_NETLIST ?= $(BUILD)/lta_quad/views/lta_quad.v
TOP_NETLIST ?= $(BUILD)/lta_top/views/lta_top.v
QUAD_SPEF ?= $(BUILD)/lta_quad/views/lta_quad_{role}.spef
TOP_SPEF ?= $(BUILD)/lta_top/views/lta_top_{role}.spef
TOP_SDC ?= constraints/lta_top.{mode}.sdc
# The flat run times the top's ports against the hand-off SDC of each corner, whose budgets
# count from the mean clock arrival at the top's registers; the helper in the project's SDC
# would take the mean over the partitions' registers too once the netlist is flat
FLAT_SDC ?= $(BUILD)/lta_top/views/lta_top.{mode}.{corner}.sdc
CORNERS ?= SS FF
CLOCK_CORNERS ?= SS TT FF
SLVT_QUAD ?= $(BUILD)/lta_quad/6_final.def
SLVT_TOP ?= $(BUILD)/lta_top/6_final.def

# Simulation inputs: the RTL with the bench's models, or netlists with the kit's cell models
RESET_RTL ?= $(sort $(wildcard rtl/*.v)) tb/models/ICGx1_ASAP7_75t_R.v
RESET_NETLISTS ?=
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SCAN_NETLISTS ?= $(QUAD_NETLIST) $(TOP_NETLIST)
CELL_MODELS := $(CHECKS)/models/cells.f

.PHONY: check-floorplan check-slvt check-clock check-flat check-reset check-scan check-selftest

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --block $(BLOCK) --stage $(STAGE) --def $(FLOORPLAN_DEF) \
	    --chains $(FLOORPLAN_CHAINS) --settings $(FLOORPLAN_SETTINGS) $(if $(filter lta_top lta_top_kr4,$(BLOCK)),--lef $(QUAD_LEF)) \
	    --pending $(FLOORPLAN_PENDING)

check-slvt:
	$(PYTHON) scripts/check_slvt.py --quad $(SLVT_QUAD) --top $(SLVT_TOP) --top-module $(TOP_MODULE)

check-clock:
	$(PYTHON) scripts/check_clock.py --quad-netlist $(QUAD_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --quad-spef '$(QUAD_SPEF)' --top-spef '$(TOP_SPEF)' --sdc $(subst {mode},func,$(TOP_SDC)) \
	    --top-module $(TOP_MODULE) --corners $(CLOCK_CORNERS) --work $(CHECKS)/clock

check-flat:
	$(PYTHON) scripts/check_flat.py --quad-netlist $(QUAD_NETLIST) --top-netlist $(TOP_NETLIST) \
	    --quad-spef '$(QUAD_SPEF)' --top-spef '$(TOP_SPEF)' --sdc '$(FLAT_SDC)' \
	    --top-module $(TOP_MODULE) --corners $(CORNERS) --work $(CHECKS)/flat

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $(@D)

# Judge a simulation by its exit and its closing line: $(call sim_verdict,CHECK,LOG,PREFIX)
define sim_verdict
	if [ $$status -eq 0 ] && grep -q "^$(3): PASS" $(2); then echo "$(1): PASS"; \
	else echo "$(1): FAIL (simulator exit $$status, see $(2))"; exit 1; fi
endef

# Run a simulation and show the bench's progress: $(call simulate,LOG,PREFIX,ARGUMENTS)
define simulate
	set -o pipefail; timeout $(CHECK_SIM_TIMEOUT) $(CHECK_SIMULATOR) sim --timescale 1ps/1ps --seed $(CHECK_SEED) $(3) 2>&1 \
	    | tee $(1) | grep --line-buffered "^$(2):\|ERROR\|rror:"; status=$${PIPESTATUS[0]}
endef

check-reset check-scan: SHELL := /bin/bash

check-reset: $(if $(RESET_NETLISTS),$(CELL_MODELS))
	mkdir -p $(CHECKS)/reset
	@echo "check-reset: RTL of $(TOP_MODULE)"
	@$(call simulate,$(CHECKS)/reset/rtl.log,reset_check,$(tb_defines) $(RESET_RTL) $(SRAM_MODELS) tb/reset_check_tb.sv \
	    --top reset_check_tb); \
	$(call sim_verdict,check-reset rtl,$(CHECKS)/reset/rtl.log,reset_check)
ifneq ($(RESET_NETLISTS),)
	@echo "check-reset: netlist $(RESET_NETLISTS)"
	@$(call simulate,$(CHECKS)/reset/netlist.log,reset_check,-nospecify $(tb_defines) -f $(CELL_MODELS) $(SRAM_MODELS) \
	    $(RESET_NETLISTS) tb/reset_check_tb.sv --top reset_check_tb); \
	$(call sim_verdict,check-reset netlist,$(CHECKS)/reset/netlist.log,reset_check)
endif

check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_lengths.py --quad $(QUAD_CHAINS) --top $(TOP_CHAINS) --partitions $(SCAN_PARTITIONS) \
	    --out $(CHECKS)/scan/lengths.f
	@$(call simulate,$(CHECKS)/scan/shift.log,scan_check,-nospecify $(tb_defines) -f $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_NETLISTS) tb/scan_check_tb.sv --top scan_check_tb -f $(CHECKS)/scan/lengths.f); \
	$(call sim_verdict,check-scan,$(CHECKS)/scan/shift.log,scan_check)

# Each check must fail on its bad input: $(call expect_failure,NAME,PATTERN,MAKE ARGUMENTS)
define expect_failure
	@mkdir -p $(CHECKS)/selftest
	@echo "check-selftest: $(1) on tests/cases"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) > $(CHECKS)/selftest/$(1).log 2>&1; then \
	    echo "check-selftest: $(1) passed a bad input: FAIL"; exit 1; \
	elif ! grep -q "$(2)" $(CHECKS)/selftest/$(1).log; then \
	    echo "check-selftest: $(1) failed without '$(2)', see $(CHECKS)/selftest/$(1).log: FAIL"; exit 1; \
	else \
	    echo "check-selftest: $(1) failed as it must: $$(grep -m1 "$(2)" $(CHECKS)/selftest/$(1).log)"; \
	fi
endef

CHECK_CASES := tests/cases

check-selftest:
	$(call expect_failure,floorplan,south pair.*FAIL,check-floorplan BLOCK=lta_quad STAGE=place \
	    FLOORPLAN_DEF=$(CHECK_CASES)/floorplan_mirror/lta_quad.def FLOORPLAN_CHAINS=$(CHECK_CASES)/floorplan_mirror/scan_chains.txt \
	    FLOORPLAN_SETTINGS=$(CHECK_CASES)/floorplan_mirror/setup.tcl)
	$(call expect_failure,floorplan_pending,stale outline_lta_quad,check-floorplan BLOCK=lta_quad STAGE=place \
	    FLOORPLAN_PENDING=$(CHECK_CASES)/floorplan_stale_row/pending)
	$(call expect_failure,floorplan_column,column .*south u_quad1. north u_quad0.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_orientation,orientation .*u_quad0 FN.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_channel,channel *middle 14.02 um.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_east,channel *east of the partitions 14.00 um.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_spine,spine *55.00 um.*FAIL,check-floorplan $(COLUMN_CASE) \
	    FLOORPLAN_SETTINGS=$(CHECK_CASES)/floorplan_column/setup_narrow.tcl)
	$(call expect_failure,floorplan_sram_pins,capture SRAM *u_ram1 FN.*pins face east *FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_sram_edge,capture SRAM *u_ram2 N. 5.00 um from the core.s east edge.*FAIL,check-floorplan \
	    $(COLUMN_CASE))
	$(call expect_failure,floorplan_sram_halves,capture SRAMs .*across.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_clock_edge,pin sides .*clk_core on the west edge.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_macros,macros *fakeram_256x128 3 lta_quad 2 *FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,floorplan_chains,scan chains .*clk_reg chains 12;.*FAIL,check-floorplan $(COLUMN_CASE))
	$(call expect_failure,margins,0 reports of its slack,check-margins MARGINS_LOG=$(CHECK_CASES)/margins_missing/3_place.log)
	$(call expect_failure,slvt,lta_quad .*SLVT.*FAIL,check-slvt \
	    SLVT_QUAD=$(CHECK_CASES)/slvt_heavy/lta_quad.v SLVT_TOP=$(CHECK_CASES)/slvt_heavy/lta_top.v)
	$(call expect_failure,slvt_partitions,places no lta_quad instance,check-slvt TOP_MODULE=lta_top_kr4 \
	    SLVT_QUAD=$(CHECK_CASES)/tiny_hierarchy/lta_quad.v SLVT_TOP=$(CHECK_CASES)/no_partition/lta_top_kr4.v)
	$(call expect_failure,clock,all .*skew.*FAIL,check-clock $(TINY_HIERARCHY) CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,clock_partitions,places no lta_quad instance,check-clock $(TINY_HIERARCHY) TOP_MODULE=lta_top_kr4 \
	    TOP_NETLIST=$(CHECK_CASES)/no_partition/lta_top_kr4.v CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,flat,shift SS setup.*FAIL,check-flat $(TINY_HIERARCHY) CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,flat_partitions,places no lta_quad instance,check-flat $(TINY_HIERARCHY) TOP_MODULE=lta_top_kr4 \
	    TOP_NETLIST=$(CHECK_CASES)/no_partition/lta_top_kr4.v CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,flat_worst_setup,func *SS setup .* at q\[3\] from u_quad3/u_second/QN FAIL,check-flat \
	    $(TINY_HIERARCHY) FLAT_SDC=$(CHECK_CASES)/flat_worst_group/lta_top.sdc CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,flat_worst_hold,func *SS hold .* at u_quad3/u_first/D from d FAIL,check-flat \
	    $(TINY_HIERARCHY) FLAT_SDC=$(CHECK_CASES)/flat_worst_group/lta_top.sdc CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,reset,reset_check: FAIL,check-reset RESET_RTL=$(CHECK_CASES)/reset_unknown/lta_top.v \
	    CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,reset_kr4,reset_check: FAIL,check-reset RESET_RTL=$(CHECK_CASES)/reset_unknown_kr4/lta_top_kr4.v \
	    TOP_MODULE=lta_top_kr4 CHECK_TB_DEFINES=LTA_TB_KR4 CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,scan,chain 7.*FAIL,check-scan SCAN_NETLISTS=$(CHECK_CASES)/scan_long_chain/lta_top.v \
	    QUAD_CHAINS=$(CHECK_CASES)/scan_long_chain/quad_chains.txt TOP_CHAINS=$(CHECK_CASES)/scan_long_chain/top_chains.txt \
	    CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,scan_kr4,chain 9.*FAIL,check-scan $(SCAN_KR4_CASE) \
	    TOP_CHAINS=$(CHECK_CASES)/scan_long_chain_kr4/top_chains.txt CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,scan_numbers,holds chains .16. 17. 18. 19.. not 8 to 11,check-scan $(SCAN_KR4_CASE) \
	    TOP_CHAINS=$(CHECK_CASES)/scan_long_chain/top_chains.txt CHECKS=$(CHECKS)/selftest)
	$(call expect_failure,bumps,lta_top.toml differs,check-bumps BUMP_CONFIGS=$(CHECK_CASES)/bump_stale/lta_top.toml)
	$(call expect_failure,views_budget,difference 10.00 ps at d FAIL,check-views $(VIEWS_CASE) \
	    VIEWS_SDC='$(CHECK_CASES)/views_budget/{level}.{mode}.{corner}.sdc')
	$(call expect_failure,views_source,does not stand alone,check-views $(VIEWS_CASE) \
	    VIEWS_SDC='$(CHECK_CASES)/views_source/{level}.{mode}.{corner}.sdc')
	$(call expect_failure,views_braced,does not stand alone: line 14 names a variable or a reference pin FAIL,check-views \
	    $(VIEWS_CASE) VIEWS_SDC='$(CHECK_CASES)/views_braced/{level}.{mode}.{corner}.sdc')
	$(call expect_failure,views_unbounded,no path is timed to u_first/D,check-views $(VIEWS_CASE) \
	    VIEWS_SDC='$(CHECK_CASES)/views_unbounded/{level}.{mode}.{corner}.sdc')
	@echo "check-selftest: PASS, every check failed on its bad input"

TINY_HIERARCHY = QUAD_NETLIST=$(CHECK_CASES)/tiny_hierarchy/lta_quad.v TOP_NETLIST=$(CHECK_CASES)/tiny_hierarchy/lta_top.v \
    QUAD_SPEF=$(CHECK_CASES)/tiny_hierarchy/lta_quad.spef TOP_SPEF=$(CHECK_CASES)/tiny_hierarchy/lta_top.spef \
    TOP_SDC='$(CHECK_CASES)/tiny_hierarchy/lta_top.{mode}.sdc' FLAT_SDC='$(CHECK_CASES)/tiny_hierarchy/lta_top.{mode}.sdc'
COLUMN_CASE = BLOCK=lta_top_kr4 STAGE=place FLOORPLAN_DEF=$(CHECK_CASES)/floorplan_column/lta_top_kr4.def \
    FLOORPLAN_CHAINS=$(CHECK_CASES)/floorplan_column/scan_chains.txt FLOORPLAN_SETTINGS=$(CHECK_CASES)/floorplan_column/setup.tcl \
    QUAD_LEF=$(CHECK_CASES)/floorplan_column/lta_quad.lef
SCAN_KR4_CASE = SCAN_NETLISTS=$(CHECK_CASES)/scan_long_chain_kr4/lta_top_kr4.v SCAN_PARTITIONS=2 CHECK_TB_DEFINES=LTA_TB_KR4 \
    QUAD_CHAINS=$(CHECK_CASES)/scan_long_chain/quad_chains.txt
VIEWS_CASE = VIEWS_LEVELS=lta_quad VIEWS_MODES=func VIEWS_CORNERS=slow CHECKS=$(CHECKS)/selftest \
    VIEWS_NETLIST=$(CHECK_CASES)/tiny_hierarchy/lta_quad.v VIEWS_SPEF=$(CHECK_CASES)/tiny_hierarchy/lta_quad.spef \
    VIEWS_REFERENCE='$(CHECK_CASES)/views_budget/ports.{mode}.{corner}.txt'
