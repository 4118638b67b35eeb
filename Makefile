# Eucalyptus-LTA build

THREADS ?= 4
BUILD := build
PARTITION := lta_quad
TOP := lta_top
LEVELS := $(PARTITION) $(TOP)

# The 1.25 GHz grade builds the same modules at an 800 ps core clock, each in a folder of
# its own, with the settings of flow/LEVEL_g1250 on top of the base's
GRADE := g1250
GRADE_PARTITION := $(PARTITION)_$(GRADE)
GRADE_TOP := $(TOP)_$(GRADE)
GRADE_LEVELS := $(GRADE_PARTITION) $(GRADE_TOP)

# The power-recovered build of the 1.125 GHz grade builds the same modules with the
# options of its design files, each in a folder of its own, with the settings of
# flow/LEVEL_lp on top of the base's
LP := lp
LP_PARTITION := $(PARTITION)_$(LP)
LP_TOP := $(TOP)_$(LP)
LP_LEVELS := $(LP_PARTITION) $(LP_TOP)
module_of = $(patsubst %_$(LP),%,$(patsubst %_$(GRADE),%,$(1)))

# The four-lane derivative is a top of its own over two placements of the base partition
KR4_TOP := $(TOP)_kr4

STAGES := synth floorplan place cts route final views

include tools/flow.mk
include tools/eco.mk
-include tools/sim.mk
-include model/model.mk

define newline


endef

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' designs/$(1).json)
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)
RTL_lta_quad := $(call design_files,lta_quad)
RTL_lta_top := $(call design_files,lta_top)
RTL_$(GRADE_PARTITION) := $(call design_files,$(GRADE_PARTITION))
RTL_$(GRADE_TOP) := $(call design_files,$(GRADE_TOP))
DEFINES_$(GRADE_PARTITION) := $(call design_defines,$(GRADE_PARTITION))
DEFINES_$(GRADE_TOP) := $(call design_defines,$(GRADE_TOP))
RTL_$(LP_PARTITION) := $(call design_files,$(LP_PARTITION))
RTL_$(LP_TOP) := $(call design_files,$(LP_TOP))
DEFINES_$(LP_PARTITION) := $(call design_defines,$(LP_PARTITION))
DEFINES_$(LP_TOP) := $(call design_defines,$(LP_TOP))
RTL_$(KR4_TOP) := $(call design_files,$(KR4_TOP))

# The tops are laid out from release 1.4's RTL, taken from its commit, and the finish gives
# each the register crossing's repair as an ECO on the routed database. Their
# 1_synth.v is the repaired RTL's, which sign-off compares the layout with.
LAYOUT_BASE_COMMIT := 6d26436
LAYOUT_BASE_DIR := $(BUILD)/layout_base/$(LAYOUT_BASE_COMMIT)
CROSSING_TOPS := $(TOP) $(GRADE_TOP) $(LP_TOP) $(KR4_TOP)
crossing_top = $(filter $(1),$(CROSSING_TOPS))
layout_netlist = $(if $(call crossing_top,$(1)),$(BUILD)/$(1)/base/1_synth.v,$(BUILD)/$(1)/1_synth.v)

# Target checks that sign-off does not make, and the late changes
-include tools/checks.mk
-include eco/eco.mk
-include formal/lp.mk

# Macros and resets of each level
MACROS_lta_quad := fakeram_256x64
MACROS_lta_top := fakeram_256x128
RESETS_lta_quad := rst_core_n
RESETS_lta_top := rst_core_n rst_reg_n
MACROS_$(KR4_TOP) := $(MACROS_lta_top)
RESETS_$(KR4_TOP) := $(RESETS_lta_top)
$(foreach variant,$(GRADE) $(LP),$(foreach level,$(LEVELS),$(eval MACROS_$(level)_$(variant) := $(MACROS_$(level))) $(eval RESETS_$(level)_$(variant) := $(RESETS_$(level)))))
macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)

# The top is synthesized on the partition's slow view, so that view is a prerequisite.
# QUAD_BLACKBOX=1 synthesizes it with the partition as a black box instead, before the
# partition is laid out (CI). Testing for the view's file would race the partition's
# build under make -j.
QUAD_VIEWS := $(BUILD)/$(PARTITION)/views
QUAD_BLACKBOX ?=
BLACKBOXES_lta_top = $(if $(QUAD_BLACKBOX),$(PARTITION))
MACRO_LIBS_lta_quad = $(call macro_libs,lta_quad)
MACRO_LIBS_lta_top = $(call macro_libs,lta_top) $(if $(QUAD_BLACKBOX),,$(QUAD_VIEWS)/$(PARTITION)_slow.lib)
GRADE_QUAD_VIEWS := $(BUILD)/$(GRADE_PARTITION)/views
BLACKBOXES_$(GRADE_TOP) = $(BLACKBOXES_lta_top)
MACRO_LIBS_$(GRADE_PARTITION) = $(MACRO_LIBS_lta_quad)
MACRO_LIBS_$(GRADE_TOP) = $(call macro_libs,lta_top) $(if $(QUAD_BLACKBOX),,$(GRADE_QUAD_VIEWS)/$(PARTITION)_slow.lib)
LP_QUAD_VIEWS := $(BUILD)/$(LP_PARTITION)/views
BLACKBOXES_$(LP_TOP) = $(BLACKBOXES_lta_top)
MACRO_LIBS_$(LP_PARTITION) = $(MACRO_LIBS_lta_quad)
MACRO_LIBS_$(LP_TOP) = $(call macro_libs,lta_top) $(if $(QUAD_BLACKBOX),,$(LP_QUAD_VIEWS)/$(PARTITION)_slow.lib)
BLACKBOXES_$(KR4_TOP) = $(BLACKBOXES_lta_top)
MACRO_LIBS_$(KR4_TOP) = $(MACRO_LIBS_lta_top)

# The top's layout reads the partition's hand-off views
QUAD_VIEW_FILES := $(QUAD_VIEWS)/$(PARTITION).lef $(foreach corner,slow typical fast,$(QUAD_VIEWS)/$(PARTITION)_$(corner).lib)
$(QUAD_VIEW_FILES): $(QUAD_VIEWS)/views.done ;
$(BUILD)/$(TOP)/floorplan.stamp $(BUILD)/$(KR4_TOP)/floorplan.stamp: $(QUAD_VIEW_FILES)
$(BUILD)/$(KR4_TOP)/cts.stamp: flow/common/trunk.tcl
GRADE_QUAD_VIEW_FILES := $(GRADE_QUAD_VIEWS)/$(PARTITION).lef $(foreach corner,slow typical fast,$(GRADE_QUAD_VIEWS)/$(PARTITION)_$(corner).lib)
$(GRADE_QUAD_VIEW_FILES): $(GRADE_QUAD_VIEWS)/views.done ;
$(BUILD)/$(GRADE_TOP)/floorplan.stamp: $(GRADE_QUAD_VIEW_FILES)
LP_QUAD_VIEW_FILES := $(LP_QUAD_VIEWS)/$(PARTITION).lef $(foreach corner,slow typical fast,$(LP_QUAD_VIEWS)/$(PARTITION)_$(corner).lib)
$(LP_QUAD_VIEW_FILES): $(LP_QUAD_VIEWS)/views.done ;
$(BUILD)/$(LP_TOP)/floorplan.stamp: $(LP_QUAD_VIEW_FILES)

.PHONY: all $(STAGES) signoff ci-flow clean-layout FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: final

# Stages of every level
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
.PHONY: grade lp
grade: $(foreach level,$(GRADE_LEVELS),views-$(level))
lp: $(foreach level,$(LP_LEVELS),views-$(level))
synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/3_place.odb ;
cts-%: $(BUILD)/%/4_cts.odb ;
route-%: $(BUILD)/%/5_route.odb ;
final-%: $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/views/views.done ;

# Content stamps: a stage is redone when the content of an input or a setting changes,
# not its date. Each stamp holds the hashes, and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Scripts read by each layout stage; a grade's stage script reads the base's of its module too
base_script = $(if $(filter-out $(1),$(call module_of,$(1))),flow/$(call module_of,$(1))/$(2))
common_scripts = flow/common/setup.tcl flow/$(1)/setup.tcl $(call base_script,$(1),setup.tcl) constraints/$(1).func.sdc
stage_scripts = flow/$(1)/$(2) $(call base_script,$(1),$(2))
floorplan_scripts = $(common_scripts) $(call stage_scripts,$(1),floorplan.tcl) flow/$(call module_of,$(1))/pdn.tcl flow/common/scan_swap.tcl
place_scripts = $(common_scripts) $(call stage_scripts,$(1),place.tcl) flow/common/spares.tcl flow/common/scan_stitch.tcl
cts_scripts = $(common_scripts) $(call stage_scripts,$(1),cts.tcl) flow/common/clock.tcl
route_scripts = $(common_scripts) $(call stage_scripts,$(1),route.tcl) tools/hooks/route.tcl
final_scripts = $(common_scripts) $(call stage_scripts,$(1),finish.tcl) flow/common/spares.tcl flow/common/eco_splice.tcl flow/common/gds_merge.py \
    $(if $(call crossing_top,$(1)),flow/common/crossing_eco.tcl $(CROSSING_SPLICE) $(BUILD)/$(1)/1_synth.v)
picture = QT_QPA_PLATFORM=offscreen BLOCK=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
    openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/$(2)_picture.log 2>&1 \
    || { tail -5 $(BUILD)/$(1)/$(2)_picture.log; exit 1; }

# Synthesis
$(BUILD)/%/synth.stamp: $$(RTL_$$*) designs/%.json constraints/%.func.sdc tools/synth.tcl tools/flow.mk $$(MACRO_LIBS_$$*) FORCE
	$(call stamp,$(SYNTH_EFFORT) $(BLACKBOXES_$*) $(DEFINES_$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(RTL_$*),constraints/$*.func.sdc,$(MACRO_LIBS_$*),$(call macro_lefs,$*),$(BLACKBOXES_$*),$(RESETS_$*),$(call module_of,$*),$(DEFINES_$*))

# Synthesis of a top from release 1.4's RTL, for its layout. The module that the repair
# adds is not in that RTL.
$(LAYOUT_BASE_DIR)/rtl.stamp:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(LAYOUT_BASE_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(BUILD)/%/base/synth.stamp: $(LAYOUT_BASE_DIR)/rtl.stamp designs/%.json constraints/%.func.sdc tools/synth.tcl tools/flow.mk $$(MACRO_LIBS_$$*) FORCE
	$(call stamp,$(LAYOUT_BASE_COMMIT) $(SYNTH_EFFORT) $(BLACKBOXES_$*) $(DEFINES_$*))

$(BUILD)/%/base/1_synth.v: $(BUILD)/%/base/synth.stamp
	$(call synthesize,$*/base,$(addprefix $(LAYOUT_BASE_DIR)/,$(filter-out rtl/lta_reset_flag.v,$(RTL_$*))),constraints/$*.func.sdc,$(MACRO_LIBS_$*),$(call macro_lefs,$*),$(BLACKBOXES_$*),$(RESETS_$*),$(call module_of,$*),$(DEFINES_$*))

# The repair's cells, synthesized alone and spliced into each top at its finish
CROSSING_SPLICE := $(BUILD)/crossing_repair/1_synth.v
$(CROSSING_SPLICE): eco/crossing_repair_splice.v rtl/lta_reset_flag.v rtl/lta_sync.v constraints/$(TOP).func.sdc tools/synth.tcl tools/eco.mk
	$(call eco_synthesize,lta_crossing_repair_splice,$(@D),rtl/lta_reset_flag.v rtl/lta_sync.v eco/crossing_repair_splice.v,constraints/$(TOP).func.sdc,,,core_reset_pin_n)

# Floorplan, pins, taps, power grid and scan flops
$(BUILD)/%/floorplan.stamp: $$(call layout_netlist,$$*) $$(call floorplan_scripts,$$*) FORCE
	$(call stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout,$*,flow/$*/floorplan.tcl,2_floorplan)

# Placement with scan stitched, and timing repair
$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb $$(call place_scripts,$$*) FORCE
	$(call stamp)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call layout,$*,flow/$*/place.tcl,3_place)
	$(call picture,$*,3_place)

# Clock tree
$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb $$(call cts_scripts,$$*) FORCE
	$(call stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call layout,$*,flow/$*/cts.tcl,4_cts)

# Routing
$(BUILD)/%/route.stamp: $(BUILD)/%/4_cts.odb $$(call route_scripts,$$*) FORCE
	$(call stamp)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call layout,$*,flow/$*/route.tcl,5_route)
	$(call picture,$*,5_route)

# Fill, final database and GDS
$(BUILD)/%/final.stamp: $(BUILD)/%/5_route.odb $$(call final_scripts,$$*) FORCE
	$(call stamp)

$(BUILD)/%/6_final.gds: $(BUILD)/%/final.stamp
	$(call layout,$*,flow/$*/finish.tcl,6_final)
	BLOCK=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	    klayout -zz -r flow/common/gds_merge.py > $(BUILD)/$*/6_gds.log 2>&1 || { tail -10 $(BUILD)/$*/6_gds.log; exit 1; }
	$(call picture,$*,6_final)

# Hand-off views: GDS, LEF, netlist, and the Liberty, SPEF and SDC of each corner. The
# timing model is written from the functional constraints without their driving cells,
# and the SDC of each mode from the project's constraints once the corner's SPEF is out.
views_scripts = flow/common/views.tcl flow/common/views_sdc.tcl flow/common/port_slack.tcl tools/hooks/views_sdc.tcl
$(BUILD)/%/views.stamp: $(BUILD)/%/6_final.gds $$(call common_scripts,$$*) $(views_scripts) constraints/%.shift.sdc FORCE
	$(call stamp)

$(BUILD)/%/views/views.done: $(BUILD)/%/views.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	grep -v "^set_driving_cell" constraints/$*.func.sdc > $(BUILD)/$*/model.func.sdc
	$(call layout,$*,flow/common/views.tcl,views_slow,CORNER=slow)
	$(call layout,$*,flow/common/views.tcl,views_typical,CORNER=typical)
	$(call layout,$*,flow/common/views.tcl,views_fast,CORNER=fast)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_func_slow,CORNER=slow MODE=func)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_shift_slow,CORNER=slow MODE=shift)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_func_typical,CORNER=typical MODE=func)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_shift_typical,CORNER=typical MODE=shift)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_func_fast,CORNER=fast MODE=func)
	$(call layout,$*,flow/common/views_sdc.tcl,views_sdc_shift_fast,CORNER=fast MODE=shift)
	cp $(BUILD)/$*/6_final.gds $(@D)/$(call module_of,$*).gds
	touch $@

# CI: the partition through placement, its checks, and an equivalence proof
ci-flow: $(BUILD)/$(PARTITION)/3_place.odb
	$(call layout,$(PARTITION),flow/common/check_place.tcl,check_place)
	$(call prove,$(PARTITION),$(BUILD)/$(PARTITION)/3_place.v,$(RTL_$(PARTITION)),$(call macro_libs,$(PARTITION)))

# Continuous integration: the benches with coverage and mutants, the 1.25 GHz grade's, the
# power-recovered build's and the four-lane derivative's bench on their RTL, the timestamp
# run, which idles 2^24 cycles and so stays out of sign-off's bench list that every mutant
# repeats, the proofs behind the lock-acquired top's exception, the grade's output entries
# and the power-recovered lane and FIFO, the partition through placement with its proof,
# early sign-off of the partition and both tops, and the floorplan and scan targets
CI_OUT := $(BUILD)/ci
.PHONY: ci
ci:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/$(PARTITION)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/$(TOP)
	signoff run signoff/$(GRADE_TOP).toml --only design,bench -j $(THREADS) --out $(CI_OUT)/$(GRADE_TOP)
	signoff run signoff/$(LP_TOP).toml --only design,bench -j $(THREADS) --out $(CI_OUT)/$(LP_TOP)
	signoff run signoff/$(KR4_TOP).toml --only design,bench -j $(THREADS) --out $(CI_OUT)/$(KR4_TOP)
	$(MAKE) --no-print-directory sim-timestamp
	$(MAKE) --no-print-directory prove-multicycle prove-ready-skid prove-lp-rtl
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/3_place.def -j $(THREADS) --out $(CI_OUT)/$(PARTITION).early
	$(MAKE) --no-print-directory synth-$(TOP) QUAD_BLACKBOX=1
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -j $(THREADS) --out $(CI_OUT)/$(TOP).early
	$(MAKE) --no-print-directory synth-$(KR4_TOP) QUAD_BLACKBOX=1
	signoff run signoff/$(KR4_TOP).toml --early $(BUILD)/$(KR4_TOP)/1_synth.v -j $(THREADS) --out $(CI_OUT)/$(KR4_TOP).early
	$(MAKE) --no-print-directory prove-top-$(TOP) prove-top-$(KR4_TOP) PROVE_NETLIST='$(BUILD)/{top}/1_synth.v'
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(PARTITION) STAGE=place
	$(MAKE) --no-print-directory check-reset check-selftest
	@echo "ci: every step passed"

# The top's sign-off feed points must match the bump plan
BUMP_CONFIGS ?= signoff/$(TOP).toml signoff/$(TOP)_eco1.toml signoff/$(TOP)_eco2.toml signoff/$(TOP)_eco3.toml
.PHONY: check-bumps
check-bumps:
	python3 scripts/bump_sources.py --check $(BUMP_CONFIGS)

# The lock path and the aligner keep 10% of the period at the partition's placement
MARGINS_LOG ?= $(BUILD)/$(PARTITION)/3_place.log
MARGINS_BLOCK ?= $(PARTITION)
MARGINS_PERIOD ?= 888.9
.PHONY: check-margins
check-margins:
	python3 -B scripts/check_margins.py --log $(MARGINS_LOG) --block $(MARGINS_BLOCK) --period $(MARGINS_PERIOD) \
	    --pending signoff/pending

# The two-cycle setup exception of the lock-acquired revision's top
# (constraints/lta_top_eco3.func.sdc) rests on this proof: the register decode and the
# revised register slice, with write-data bits 27:24 arriving up to two periods late, for
# each partition, a cover of a clearing write, and a bad case of three periods that must fail
MULTICYCLE_DIR := $(BUILD)/formal/wdata_multicycle
MULTICYCLE_SLICE := $(BUILD)/eco3/src/rtl/lta_reg_slice.v
.PHONY: prove-multicycle
prove-multicycle: $(BUILD)/eco3/src/patched.stamp formal/wdata_multicycle.sby formal/wdata_multicycle.sv \
    formal/clock.v formal/clock_gate_model.v
	rm -rf $(MULTICYCLE_DIR) && mkdir -p $(MULTICYCLE_DIR)
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#@ECO3_SLICE@#$(abspath $(MULTICYCLE_SLICE))#g' formal/wdata_multicycle.sby \
	    > $(MULTICYCLE_DIR)/wdata_multicycle.sby
	cd $(MULTICYCLE_DIR) && TMPDIR=/tmp sby -f wdata_multicycle.sby > sby.log 2>&1; status=$$?; \
	    grep "DONE" sby.log; \
	    passed=$$(grep -c "\] DONE (PASS, rc=0)" sby.log); failed=$$(grep -c "_selftest\] DONE (FAIL, rc=0)" sby.log); \
	    if [ $$status -ne 0 ] || [ "$$passed" != 5 ] || [ "$$failed" != 1 ]; then \
	        echo "prove-multicycle: not proved (exit $$status, $$passed of 5 tasks passed, bad case failed $$failed of 1)"; exit 1; fi
	@echo "prove-multicycle: write-data bits 27:24 may take two periods in every partition; three fail as they must"

# The 1.25 GHz grade's two output entries against the output register, cycle for cycle at
# the FIFO's ports for 14 cycles from reset, a cover of each case that the entries add,
# and a bad case that moves a record into a full output stage and must fail
READY_SKID_DIR := $(BUILD)/formal/ready_skid
.PHONY: prove-ready-skid
prove-ready-skid: formal/ready_skid.sby formal/ready_skid.sv formal/ready_skid_clock.v formal/clock_gate_model.v \
    rtl/lta_capture_fifo.v rtl/lta_clock_gate.v rtl/lta_sram_256x128.v tb/models/fakeram_256x128.v
	rm -rf $(READY_SKID_DIR) && mkdir -p $(READY_SKID_DIR)
	{ echo '`define LTA_READY_SKID'; sed 's/^module lta_capture_fifo /module lta_capture_fifo_skid /' rtl/lta_capture_fifo.v; \
	    echo '`undef LTA_READY_SKID'; } > $(READY_SKID_DIR)/lta_capture_fifo_skid.v
	sed -e 's/^module lta_capture_fifo_skid /module lta_capture_fifo_bad /' -e "s/ & (entry_count != 2'd2);/;/" \
	    $(READY_SKID_DIR)/lta_capture_fifo_skid.v > $(READY_SKID_DIR)/lta_capture_fifo_bad.v
	if cmp -s $(READY_SKID_DIR)/lta_capture_fifo_skid.v $(READY_SKID_DIR)/lta_capture_fifo_bad.v; then \
	    echo "prove-ready-skid: the bad case is no change"; exit 1; fi
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#^lta_capture_fifo_\(skid\|bad\)\.v#$(abspath $(READY_SKID_DIR))/&#' \
	    formal/ready_skid.sby > $(READY_SKID_DIR)/ready_skid.sby
	cd $(READY_SKID_DIR) && TMPDIR=/tmp sby -f ready_skid.sby > sby.log 2>&1; status=$$?; \
	    grep "DONE" sby.log; \
	    passed=$$(grep -c "\] DONE (PASS, rc=0)" sby.log); failed=$$(grep -c "_selftest\] DONE (FAIL, rc=0)" sby.log); \
	    if [ $$status -ne 0 ] || [ "$$passed" != 2 ] || [ "$$failed" != 1 ]; then \
	        echo "prove-ready-skid: not shown (exit $$status, $$passed of 2 tasks passed, bad case failed $$failed of 1)"; exit 1; fi
	@echo "prove-ready-skid: the two output entries equal the output register at the ports for 14 cycles; the bad case fails"

# The hand-off SDC, timed in OpenSTA with nothing but the views, must give the port
# slacks that the router recorded with the project's constraints
VIEWS_LEVELS ?= $(LEVELS)
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= slow typical fast
VIEWS_NETLIST ?= $(BUILD)/{level}/views/{level}.v
VIEWS_SPEF ?= $(BUILD)/{level}/views/{level}_{corner}.spef
VIEWS_SDC ?= $(BUILD)/{level}/views/{level}.{mode}.{corner}.sdc
VIEWS_REFERENCE ?= $(BUILD)/{level}/port_slack/{mode}.{corner}.txt
VIEWS_BLOCK ?= $(PARTITION)=$(BUILD)/$(PARTITION)/views/$(PARTITION)_{corner}.lib
.PHONY: check-views
check-views:
	python3 -B scripts/check_views.py --levels $(VIEWS_LEVELS) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
	    --netlist '$(VIEWS_NETLIST)' --spef '$(VIEWS_SPEF)' --sdc '$(VIEWS_SDC)' --reference '$(VIEWS_REFERENCE)' \
	    --block '$(VIEWS_BLOCK)' --work $(CHECKS)/views

# Target checks that sign-off does not make, on the final layouts and netlists of both
# levels and on the late changes' partitions, then each check on its bad input
FINAL_NETLISTS = $(BUILD)/$(PARTITION)/views/$(PARTITION).v $(BUILD)/$(TOP)/views/$(TOP).v
.PHONY: signoff-checks
signoff-checks: views-$(PARTITION) views-$(TOP)
	$(MAKE) --no-print-directory check-bumps check-margins
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(PARTITION) STAGE=route
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(TOP) STAGE=route
	$(MAKE) --no-print-directory check-slvt check-clock check-flat check-scan check-views
	$(MAKE) --no-print-directory check-reset RESET_NETLISTS="$(FINAL_NETLISTS)"
	$(MAKE) --no-print-directory prove-top-$(TOP) prove-selftest-$(TOP)
	$(if $(wildcard eco/eco.mk),$(foreach n,1 2 3,$(MAKE) --no-print-directory eco-check-scan-$(n) eco-check-clock-$(n) eco-check-views-$(n) &&) true)
	$(MAKE) --no-print-directory check-selftest
	@echo "signoff-checks: every target check passed, but those listed open in signoff/pending"

# Prove the grade's final partition netlist equal to the RTL, as CI proves the placed base
.PHONY: prove-grade
prove-grade: $(BUILD)/$(GRADE_PARTITION)/views/views.done
	$(call prove,$(GRADE_PARTITION),$(BUILD)/$(GRADE_PARTITION)/views/$(PARTITION).v,$(RTL_$(GRADE_PARTITION)),$(call macro_libs,$(GRADE_PARTITION)),$(PARTITION))

# Target checks of a build of its own (the 1.25 GHz grade, the power-recovered build), on
# its own layouts, netlists and views: $(call variant_checks,VARIANT,PERIOD_PS)
variant_checks_dir = $(BUILD)/checks_$(1)
variant_netlists = $(BUILD)/$(PARTITION)_$(1)/views/$(PARTITION).v $(BUILD)/$(TOP)_$(1)/views/$(TOP).v
variant_hierarchy = QUAD_NETLIST=$(BUILD)/$(PARTITION)_$(1)/views/$(PARTITION).v TOP_NETLIST=$(BUILD)/$(TOP)_$(1)/views/$(TOP).v \
    QUAD_SPEF='$(BUILD)/$(PARTITION)_$(1)/views/$(PARTITION)_{role}.spef' TOP_SPEF='$(BUILD)/$(TOP)_$(1)/views/$(TOP)_{role}.spef' \
    TOP_SDC='constraints/$(TOP)_$(1).{mode}.sdc' FLAT_SDC='$(BUILD)/$(TOP)_$(1)/views/$(TOP).{mode}.{corner}.sdc' \
    QUAD_CHAINS=$(BUILD)/$(PARTITION)_$(1)/scan_chains.txt TOP_CHAINS=$(BUILD)/$(TOP)_$(1)/scan_chains.txt CHECKS=$(call variant_checks_dir,$(1))
variant_reset_rtl = $(foreach define,$(DEFINES_$(TOP)_$(1)),-D $(define)) $(sort $(wildcard rtl/*.v)) tb/models/ICGx1_ASAP7_75t_R.v
define variant_checks
	$(MAKE) --no-print-directory check-bumps BUMP_CONFIGS=signoff/$(TOP)_$(1).toml
	$(MAKE) --no-print-directory check-margins MARGINS_LOG=$(BUILD)/$(PARTITION)_$(1)/3_place.log \
	    MARGINS_BLOCK=$(PARTITION)_$(1) MARGINS_PERIOD=$(2)
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(PARTITION) STAGE=route FLOORPLAN_DEF=$(BUILD)/$(PARTITION)_$(1)/6_final.def \
	    FLOORPLAN_CHAINS=$(BUILD)/$(PARTITION)_$(1)/scan_chains.txt FLOORPLAN_SETTINGS="flow/$(PARTITION)/setup.tcl flow/$(PARTITION)_$(1)/setup.tcl"
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(TOP) STAGE=route FLOORPLAN_DEF=$(BUILD)/$(TOP)_$(1)/6_final.def \
	    FLOORPLAN_CHAINS=$(BUILD)/$(TOP)_$(1)/scan_chains.txt FLOORPLAN_SETTINGS="flow/$(TOP)/setup.tcl flow/$(TOP)_$(1)/setup.tcl" \
	    QUAD_LEF=$(BUILD)/$(PARTITION)_$(1)/views/$(PARTITION).lef
	$(MAKE) --no-print-directory check-slvt SLVT_QUAD=$(BUILD)/$(PARTITION)_$(1)/6_final.def SLVT_TOP=$(BUILD)/$(TOP)_$(1)/6_final.def
	$(MAKE) --no-print-directory check-clock check-flat check-scan $(call variant_hierarchy,$(1))
	$(MAKE) --no-print-directory check-views CHECKS=$(call variant_checks_dir,$(1)) VIEWS_NETLIST='$(BUILD)/{level}_$(1)/views/{level}.v' \
	    VIEWS_SPEF='$(BUILD)/{level}_$(1)/views/{level}_{corner}.spef' VIEWS_SDC='$(BUILD)/{level}_$(1)/views/{level}.{mode}.{corner}.sdc' \
	    VIEWS_REFERENCE='$(BUILD)/{level}_$(1)/port_slack/{mode}.{corner}.txt' \
	    VIEWS_BLOCK='$(PARTITION)=$(BUILD)/$(PARTITION)_$(1)/views/$(PARTITION)_{corner}.lib'
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(call variant_reset_rtl,$(1))" RESET_NETLISTS="$(call variant_netlists,$(1))" \
	    CHECKS=$(call variant_checks_dir,$(1))
	$(MAKE) --no-print-directory prove-top-$(TOP)_$(1) prove-selftest-$(TOP)_$(1)
endef

.PHONY: signoff-checks-$(GRADE)
signoff-checks-$(GRADE): views-$(GRADE_PARTITION) views-$(GRADE_TOP)
	$(call variant_checks,$(GRADE),800)
	$(MAKE) --no-print-directory prove-grade prove-ready-skid
	@echo "signoff-checks-$(GRADE): every target check of the grade passed, but those listed open in signoff/pending"

# Prove the power-recovered build's final partition netlist equal to its RTL
.PHONY: prove-lp
prove-lp: $(BUILD)/$(LP_PARTITION)/views/views.done
	$(call prove,$(LP_PARTITION),$(BUILD)/$(LP_PARTITION)/views/$(PARTITION).v,$(RTL_$(LP_PARTITION)),$(call macro_libs,$(LP_PARTITION)),$(PARTITION),$(DEFINES_$(LP_PARTITION)))

# Prove each top's netlist equal to its RTL, with the partition and the SRAMs compared at
# their pins. PROVE_NETLIST names the netlists, with {top} for the top's folder and {module}
# for its module, and PROVE_NETLIST_<top> overrides it for one top, so that
# PROVE_NETLIST='$(BUILD)/{top}/1_synth.v' proves the synthesized netlists.
PROVE_TOPS := $(TOP) $(GRADE_TOP) $(LP_TOP) $(KR4_TOP)
PROVE_NETLIST ?= $(BUILD)/{top}/views/{module}.v
PROVE_WORK ?= prove
prove_netlist = $(or $(PROVE_NETLIST_$(1)),$(subst {module},$(call module_of,$(1)),$(subst {top},$(1),$(PROVE_NETLIST))))
.PHONY: prove-tops $(addprefix prove-top-,$(PROVE_TOPS))
prove-tops: $(addprefix prove-top-,$(PROVE_TOPS))
	@echo "prove-tops: every top's netlist equals its RTL"
$(addprefix prove-top-,$(PROVE_TOPS)): prove-top-%: | $(BUILD)
	$(call prove_top,$(PROVE_WORK)/$*,$(call module_of,$*),$(call prove_netlist,$*),$(RTL_$*),$(call macro_libs,$*),$(PARTITION),$(call design_clocks,$*),$(DEFINES_$*))

$(BUILD):
	mkdir -p $@

# Each top's proof must fail on its netlist with the first AND2 gate in the fan-in of
# u_merge.dropped_total_q[1] made an OR2. Sign-off's RTL check settles that bit and the
# next by random cycles alone.
PROVE_SELFTEST_WORK := prove_selftest
PROVE_BAD_REGISTER := u_merge.dropped_total_q[1]
.PHONY: prove-tops-selftest $(addprefix prove-selftest-,$(PROVE_TOPS))
prove-tops-selftest: $(addprefix prove-selftest-,$(PROVE_TOPS))
	@echo "prove-tops-selftest: PASS, every top's proof failed on its changed adder"
$(addprefix prove-selftest-,$(PROVE_TOPS)): prove-selftest-%: | $(BUILD)
	mkdir -p $(BUILD)/$(PROVE_SELFTEST_WORK)
	python3 -B scripts/change_gate.py --netlist $(call prove_netlist,$*) --register '$(PROVE_BAD_REGISTER)' \
	    --from AND2 --to OR2 --out $(BUILD)/$(PROVE_SELFTEST_WORK)/$*.v
	$(call expect_failure,prove_$*,$* netlist differs from the RTL at reg_rdata,prove-top-$* \
	    PROVE_NETLIST_$*=$(BUILD)/$(PROVE_SELFTEST_WORK)/$*.v PROVE_WORK=$(PROVE_SELFTEST_WORK))

# The derivative's parameters must leave the released tops as they were: synthesize each
# released top from release 1.3's RTL with the register crossing's repair laid over it,
# and compare the netlist byte for byte with the build's. RELEASED_OVERRIDE names files
# laid over that RTL, for the check's bad case.
RELEASED_COMMIT := 9446417
RELEASED_CARRIED := rtl/lta_reg_crossing.v rtl/lta_reset_flag.v rtl/lta_top.v
RELEASED_DIR := $(BUILD)/released
RELEASED_TOPS := $(TOP) $(GRADE_TOP) $(LP_TOP)
RELEASED_OVERRIDE ?=
.PHONY: check-released-netlists
check-released-netlists: $(foreach level,$(RELEASED_TOPS),$(BUILD)/$(level)/1_synth.v)
	rm -rf $(RELEASED_DIR) && mkdir -p $(RELEASED_DIR)/src
	git archive $(RELEASED_COMMIT) rtl | tar -x -C $(RELEASED_DIR)/src
	cp $(RELEASED_CARRIED) $(RELEASED_DIR)/src/rtl/
	$(if $(RELEASED_OVERRIDE),cp $(RELEASED_OVERRIDE) $(RELEASED_DIR)/src/rtl/)
	$(foreach level,$(RELEASED_TOPS),$(call synthesize,released/$(level),$(addprefix $(RELEASED_DIR)/src/,$(RTL_$(level))),constraints/$(level).func.sdc,$(MACRO_LIBS_$(level)),$(call macro_lefs,$(level)),,$(RESETS_$(level)),$(call module_of,$(level)),$(DEFINES_$(level)))$(newline))
	@status=0; for level in $(RELEASED_TOPS); do \
	    if cmp -s $(RELEASED_DIR)/$$level/1_synth.v $(BUILD)/$$level/1_synth.v; then \
	        echo "check-released-netlists: $$level netlist equals release 1.3's with the crossing's repair"; \
	    else echo "check-released-netlists: $$level netlist differs from release 1.3's with the crossing's repair: FAIL"; status=1; fi; \
	done; exit $$status

# The comparison, then its bad case, whose merge takes another lane encoder
.PHONY: check-released
check-released: check-released-netlists
	$(call expect_failure,released_netlist,lta_top netlist differs,check-released-netlists \
	    RELEASED_OVERRIDE=tests/cases/released_netlist/lta_event_merge.v RELEASED_DIR=$(BUILD)/released_selftest)

# Target checks of the power-recovered build, on its own layouts, netlists and views
.PHONY: signoff-checks-$(LP)
signoff-checks-$(LP): views-$(LP_PARTITION) views-$(LP_TOP)
	$(call variant_checks,$(LP),888.9)
	$(MAKE) --no-print-directory prove-lp prove-lp-rtl
	@echo "signoff-checks-$(LP): every target check of the power-recovered build passed, but those listed open in signoff/pending"

# Target checks of the four-lane derivative, on its own layout, netlist and views over the
# base partition's
kr4_netlists = $(BUILD)/$(PARTITION)/views/$(PARTITION).v $(BUILD)/$(KR4_TOP)/views/$(KR4_TOP).v
kr4_hierarchy = TOP_MODULE=$(KR4_TOP) TOP_NETLIST=$(BUILD)/$(KR4_TOP)/views/$(KR4_TOP).v \
    TOP_SPEF='$(BUILD)/$(KR4_TOP)/views/$(KR4_TOP)_{role}.spef' TOP_SDC='constraints/$(KR4_TOP).{mode}.sdc' \
    FLAT_SDC='$(BUILD)/$(KR4_TOP)/views/$(KR4_TOP).{mode}.{corner}.sdc' SLVT_TOP=$(BUILD)/$(KR4_TOP)/6_final.def \
    TOP_CHAINS=$(BUILD)/$(KR4_TOP)/scan_chains.txt SCAN_PARTITIONS=2 SCAN_NETLISTS="$(kr4_netlists)" CHECK_TB_DEFINES=LTA_TB_KR4

KR4_CHECKS := $(BUILD)/checks_kr4
.PHONY: signoff-checks-kr4
signoff-checks-kr4: views-$(PARTITION) views-$(KR4_TOP)
	python3 scripts/bump_sources.py --check --columns 3 signoff/$(KR4_TOP).toml
	$(MAKE) --no-print-directory check-floorplan BLOCK=$(KR4_TOP) STAGE=route
	$(MAKE) --no-print-directory check-slvt check-clock check-flat check-scan $(kr4_hierarchy) CHECKS=$(KR4_CHECKS)
	$(MAKE) --no-print-directory check-views VIEWS_LEVELS=$(KR4_TOP) CHECKS=$(KR4_CHECKS)
	$(MAKE) --no-print-directory check-reset TOP_MODULE=$(KR4_TOP) CHECK_TB_DEFINES=LTA_TB_KR4 CHECKS=$(KR4_CHECKS) \
	    RESET_RTL="$(RTL_$(KR4_TOP)) tb/models/ICGx1_ASAP7_75t_R.v" RESET_NETLISTS="$(kr4_netlists)"
	$(MAKE) --no-print-directory check-released CHECKS=$(KR4_CHECKS)
	$(MAKE) --no-print-directory prove-top-$(KR4_TOP) prove-selftest-$(KR4_TOP)
	@echo "signoff-checks-kr4: every target check of the four-lane derivative passed, but those listed open in signoff/pending"

# Sign-off of every level, and of each late change where its rules are present, then of
# the grade, the power-recovered build and the four-lane derivative. SIGNOFF_FLAGS=--record
# writes each run's figures to runs/signoff.csv, and SIGNOFF_FLAGS_LEVEL=--record those of
# one level alone.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF := $(if $(wildcard eco/eco.mk),$(foreach n,1 2 3,signoff-$(TOP)_eco$(n)))
GRADE_SIGNOFF := signoff-checks-$(GRADE) $(foreach level,$(GRADE_LEVELS),signoff-$(level))
LP_SIGNOFF := signoff-checks-$(LP) $(foreach level,$(LP_LEVELS),signoff-$(level))
KR4_SIGNOFF := signoff-checks-kr4 signoff-$(KR4_TOP)
signoff: signoff-checks $(foreach level,$(LEVELS),signoff-$(level)) $(ECO_SIGNOFF) $(GRADE_SIGNOFF) $(LP_SIGNOFF) $(KR4_SIGNOFF)
signoff-%: $(BUILD)/%/views/views.done
	signoff run signoff/$*.toml $(or $(SIGNOFF_FLAGS_$*),$(SIGNOFF_FLAGS))

# Layout pictures of the README and the specification, scaled from each level's final picture
.PHONY: doc-images
doc-images: $(foreach level,$(LEVELS) $(GRADE_LEVELS) $(LP_LEVELS) $(KR4_TOP),doc/images/$(level).png)
doc/images/%.png: $(BUILD)/%/6_final.png
	convert $< -resize 300x -colors 256 -set comment "written by make doc-images from $<" $@

clean-layout:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
