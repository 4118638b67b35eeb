# Late changes on the routed partition, each applied to the base on its own

include tools/eco.mk

ECO_BASE := $(BUILD)/$(PARTITION)
ECO_PATCH_1 := eco/eco1_lock_rule.patch
ECO_PATCH_2 := eco/eco2_premature.patch
ECO_PATCH_3 := eco/eco3_lock_acquired.patch
ECO_LANE_PLUSARGS_1 := +lock_markers=3 +drop_misses=4
ECO_LANE_PLUSARGS_2 := $(LANE_PLUSARGS)
ECO_SIM_RUNS_1 := $(SIM_RUNS)
ECO_SIM_RUNS_2 := $(SIM_RUNS) premature
ECO_LANE_PLUSARGS_3 := $(LANE_PLUSARGS)
ECO_SIM_RUNS_3 := $(SIM_RUNS) lock_acquired
ECO_SOURCES := $(wildcard rtl/*.v tb/*.sv tb/models/*.v doc/*.rst)

.PHONY: eco $(foreach n,1 2 3,eco$(n) eco-src-$(n) eco-sim-$(n) eco-prove-$(n) eco-top-$(n) eco-check-scan-$(n) eco-check-clock-$(n) eco-check-views-$(n) \
    signoff-$(PARTITION)_eco$(n) signoff-$(TOP)_eco$(n))

eco: eco1 eco2 eco3

# Rules of one revision: $(call eco_revision,N)
define eco_revision
ECO_SRC_$(1) := $(BUILD)/eco$(1)/src
ECO_SYNTH_$(1) := $(BUILD)/eco$(1)/$(PARTITION)
ECO_DIR_$(1) := $(BUILD)/$(PARTITION)_eco$(1)
ECO_TOP_DIR_$(1) := $(BUILD)/$(TOP)_eco$(1)
ECO_RTL_$(1) = $$(call design_files,$(PARTITION)_eco$(1))

eco$(1): eco-sim-$(1) $$(ECO_DIR_$(1))/6_final.gds eco-prove-$(1) $$(ECO_DIR_$(1))/views/views.done eco-top-$(1)

# Copy the sources and apply the revision's patch, when the content of either changes
eco-src-$(1): $$(ECO_SRC_$(1))/patched.stamp
$(BUILD)/eco$(1)/inputs.stamp: $$(ECO_PATCH_$(1)) $$(ECO_SOURCES) FORCE
	$$(call stamp)
$$(ECO_SRC_$(1))/patched.stamp: $(BUILD)/eco$(1)/inputs.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl tb doc $$(@D)/
	patch -p1 -s -d $$(@D) < $$(ECO_PATCH_$(1))
	touch $$@
	@echo "eco: sources of revision $(1) patched in $$(@D)"

# Run every bench of the revised sources
eco-sim-$(1): $$(ECO_SRC_$(1))/patched.stamp
	$$(MAKE) --no-print-directory -C $$(ECO_SRC_$(1)) -f $$(CURDIR)/tools/sim.mk sim \
	    BUILD=$$(CURDIR)/$(BUILD)/eco$(1) THREADS=$$(THREADS) \
	    SIM_RUNS="$$(ECO_SIM_RUNS_$(1))" LANE_PLUSARGS="$$(ECO_LANE_PLUSARGS_$(1))"

# Synthesize the revised partition with the base's settings, for sign-off and the proof
$$(ECO_SYNTH_$(1))/1_synth.v: $$(ECO_SRC_$(1))/patched.stamp designs/$(PARTITION)_eco$(1).json \
    constraints/$(PARTITION).func.sdc tools/synth.tcl tools/eco.mk
	$$(call eco_synthesize,$(PARTITION),$$(@D),$$(ECO_RTL_$(1)),constraints/$(PARTITION).func.sdc,$$(MACRO_LIBS_$(PARTITION)),$$(call macro_lefs,$(PARTITION)),$$(RESETS_$(PARTITION)))

$$(ECO_DIR_$(1))/6_final.gds: $$(ECO_DIR_$(1))/6_final.odb flow/common/gds_merge.py
	BLOCK=$(PARTITION) BUILD_DIR=$$(@D) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    klayout -zz -r flow/common/gds_merge.py > $$(@D)/6_gds.log 2>&1 || { tail -10 $$(@D)/6_gds.log; exit 1; }
	$$(call picture,$(PARTITION)_eco$(1),6_final)

# Prove the changed layout equal to the revised RTL
eco-prove-$(1): $$(ECO_DIR_$(1))/6_final.odb $$(ECO_SYNTH_$(1))/1_synth.v
	$$(call eco_prove,$(PARTITION),eco$(1)/$(PARTITION),$$(ECO_DIR_$(1))/6_final.v,$$(ECO_RTL_$(1)),$$(call macro_libs,$(PARTITION)))

# Shift every chain of the revision through the top's netlist
eco-check-scan-$(1): $$(ECO_DIR_$(1))/views/views.done
	$$(MAKE) --no-print-directory -f tools/checks.mk check-scan QUAD_NETLIST=$$(ECO_DIR_$(1))/views/$(PARTITION).v \
	    QUAD_CHAINS=$$(ECO_DIR_$(1))/scan_chains.txt CHECKS=$(BUILD)/eco$(1)/checks

# Clock skew and insertion of the top with the revised partition, whose new flops hang on
# the base's clock leaves
eco-check-clock-$(1): $$(ECO_DIR_$(1))/views/views.done
	$$(MAKE) --no-print-directory -f tools/checks.mk check-clock QUAD_NETLIST=$$(ECO_DIR_$(1))/views/$(PARTITION).v \
	    QUAD_SPEF='$$(ECO_DIR_$(1))/views/$(PARTITION)_{role}.spef' CHECKS=$(BUILD)/eco$(1)/checks

# Time the revised partition's hand-off SDC with its views alone, as the base's
eco-check-views-$(1): $$(ECO_DIR_$(1))/views/views.done
	$$(MAKE) --no-print-directory check-views VIEWS_LEVELS=$(PARTITION) CHECKS=$(BUILD)/eco$(1)/checks \
	    VIEWS_NETLIST=$$(ECO_DIR_$(1))/views/{level}.v VIEWS_SPEF=$$(ECO_DIR_$(1))/views/{level}_{corner}.spef \
	    VIEWS_SDC=$$(ECO_DIR_$(1))/views/{level}.{mode}.{corner}.sdc VIEWS_REFERENCE=$$(ECO_DIR_$(1))/port_slack/{mode}.{corner}.txt

# Hand-off views of the revised partition, as the base's
$$(ECO_DIR_$(1))/views/views.done: $$(ECO_DIR_$(1))/6_final.gds flow/common/views.tcl flow/common/views_sdc.tcl \
    flow/common/port_slack.tcl tools/hooks/views_sdc.tcl constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc
	rm -rf $$(@D) && mkdir -p $$(@D)
	grep -v "^set_driving_cell" constraints/$(PARTITION).func.sdc > $$(ECO_DIR_$(1))/model.func.sdc
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views.tcl,views_slow,CORNER=slow)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views.tcl,views_typical,CORNER=typical)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views.tcl,views_fast,CORNER=fast)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_func_slow,CORNER=slow MODE=func)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_shift_slow,CORNER=slow MODE=shift)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_func_typical,CORNER=typical MODE=func)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_shift_typical,CORNER=typical MODE=shift)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_func_fast,CORNER=fast MODE=func)
	$$(call eco_layout,$(PARTITION),$$(ECO_DIR_$(1)),flow/common/views_sdc.tcl,views_sdc_shift_fast,CORNER=fast MODE=shift)
	cp $$(ECO_DIR_$(1))/6_final.gds $$(@D)/$(PARTITION).gds
	touch $$@

# Keep the top's layout, and merge its GDS again with the revised partition's. The merge
# finds the partition beside the top's folder, so both are linked into one.
eco-top-$(1): $$(ECO_TOP_DIR_$(1))/6_final.gds
$$(ECO_TOP_DIR_$(1))/6_final.gds: $(BUILD)/$(TOP)/6_final.gds $$(ECO_DIR_$(1))/6_final.gds $$(ECO_DIR_$(1))/views/views.done
	rm -rf $$(@D)/merge && mkdir -p $$(@D)/merge/$(TOP) $$(@D)/merge/$(PARTITION)/views
	ln -s $$(abspath $(BUILD)/$(TOP)/6_final.def) $$(@D)/merge/$(TOP)/6_final.def
	ln -s $$(abspath $$(ECO_DIR_$(1))/6_final.gds) $$(@D)/merge/$(PARTITION)/6_final.gds
	ln -s $$(abspath $$(ECO_DIR_$(1))/views/$(PARTITION).lef) $$(@D)/merge/$(PARTITION)/views/$(PARTITION).lef
	BLOCK=$(TOP) BUILD_DIR=$$(@D)/merge/$(TOP) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    klayout -zz -r flow/common/gds_merge.py > $$(@D)/6_gds.log 2>&1 || { tail -10 $$(@D)/6_gds.log; exit 1; }
	mv $$(@D)/merge/$(TOP)/6_final.gds $$@
	mkdir -p $$(@D)/views && cp $$@ $$(@D)/views/$(TOP).gds
	@echo "eco: $$@ merged with $$(ECO_DIR_$(1))/6_final.gds"

# Sign-off of the revision at both levels
signoff-$(PARTITION)_eco$(1): $$(ECO_DIR_$(1))/views/views.done $$(ECO_SYNTH_$(1))/1_synth.v
	signoff run signoff/$(PARTITION)_eco$(1).toml $$(or $$(SIGNOFF_FLAGS_$(PARTITION)_eco$(1)),$$(SIGNOFF_FLAGS))
signoff-$(TOP)_eco$(1): $$(ECO_TOP_DIR_$(1))/6_final.gds signoff-$(PARTITION)_eco$(1)
	signoff run signoff/$(TOP)_eco$(1).toml $$(or $$(SIGNOFF_FLAGS_$(TOP)_eco$(1)),$$(SIGNOFF_FLAGS))
endef

# The lock rule and the premature flags change the routed base with new cells, fill it
# and write the database, DEF and netlist
define eco_cells_rule
$$(ECO_DIR_$(1))/6_final.odb: $$(ECO_BASE)/6_final.gds $$(ECO_NETLIST_$(1)) $$(ECO_SYNTH_$(1))/1_synth.v \
    flow/$(PARTITION)/eco$(1).tcl flow/common/eco_splice.tcl flow/common/setup.tcl flow/$(PARTITION)/setup.tcl \
    constraints/$(PARTITION).func.sdc
	$$(call eco_layout,$(PARTITION),$$(@D),flow/$(PARTITION)/eco$(1).tcl,eco$(1),\
	    ECO_BASE=$$(ECO_BASE) ECO_NETLIST=$$(ECO_NETLIST_$(1)))
endef

# The lock-acquired change rewires the base's spares by metal only: find the nets that
# it taps, rewire, route the changed nets on M2 to M4 with every other wire held, splice
# the routes into the base's DEF and check the whole. An attempt whose routes break a
# rule passes over the spares at the fault in the next.
ECO_METAL_INPUTS := flow/$(PARTITION)/eco3.tcl flow/$(PARTITION)/eco3_finish.tcl flow/common/eco_metal_route.tcl \
    flow/common/eco_splice.tcl flow/common/setup.tcl flow/$(PARTITION)/setup.tcl constraints/$(PARTITION).func.sdc \
    scripts/eco_nets.py scripts/def_splice.py eco/eco3_nets.txt
ECO_METAL_ENV = BLOCK=$(PARTITION) BUILD_DIR=$(ECO_DIR_3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
$(BUILD)/$(PARTITION)_eco3/6_final.odb: $(ECO_BASE)/6_final.gds $(ECO_METAL_INPUTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO_BASE)/scan_chains.txt $(@D)/scan_chains.txt
	python3 -B scripts/eco_nets.py --netlist $(ECO_BASE)/6_final.v --liberty $(SLOW_LIBS) \
	    --targets eco/eco3_nets.txt --sparse 'u_reg_slice.address*' --out $(@D)/candidates.tcl > $(@D)/eco_nets.log 2>&1 \
	    || { cat $(@D)/eco_nets.log; exit 1; }
	grep "^eco_nets: .*:" $(@D)/eco_nets.log
	@for attempt in 1 2 3; do \
	    echo "eco: metal-only attempt $$attempt"; \
	    $(ECO_METAL_ENV) ECO_BASE=$(ECO_BASE) ECO_CANDIDATES=$(@D)/candidates.tcl \
	        $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(PARTITION)/eco3.tcl > $(@D)/eco3.log 2>&1 \
	        || { tail -20 $(@D)/eco3.log; exit 1; }; \
	    grep -h "^report:" $(@D)/eco3.log; \
	    $(ECO_METAL_ENV) ECO_DEF=$(@D)/eco_edit.def ECO_NETS=$(@D)/eco_nets.txt ECO_STUBS=$(@D)/eco_stubs.txt \
	        ECO_ROUTED=$(@D)/eco_routed.def \
	        $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/common/eco_metal_route.tcl > $(@D)/eco_route.log 2>&1 \
	        || { tail -20 $(@D)/eco_route.log; exit 1; }; \
	    grep -h "^report:" $(@D)/eco_route.log; \
	    python3 -B scripts/def_splice.py $(@D)/eco_edit.def $(@D)/eco_routed.def $(@D)/eco_nets.txt $(@D)/6_final.def \
	        --stubs $(@D)/eco_stubs.txt > $(@D)/splice.log 2>&1 || { tail -20 $(@D)/splice.log; exit 1; }; \
	    tail -2 $(@D)/splice.log; \
	    if $(ECO_METAL_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/$(PARTITION)/eco3_finish.tcl \
	        > $(@D)/6_final.log 2>&1; then grep -h "^report:" $(@D)/6_final.log; exit 0; fi; \
	    grep -h "^report:\|^Error" $(@D)/6_final.log; \
	done; echo "eco: no attempt of the metal-only change routed clean"; exit 1

# The lock rule swaps the threshold module that the revised synthesis wrote
ECO_NETLIST_1 = $(BUILD)/eco1/$(PARTITION)/1_synth.v

# The premature flags are synthesized alone from their own module and spliced in
ECO_NETLIST_2 = $(BUILD)/eco2/splice/1_synth.v
$(BUILD)/eco2/splice/1_synth.v: eco/eco2_premature_splice.v constraints/$(PARTITION).func.sdc tools/synth.tcl tools/eco.mk
	$(call eco_synthesize,lta_premature_splice,$(@D),eco/eco2_premature_splice.v,constraints/$(PARTITION).func.sdc,,,)

$(foreach n,1 2 3,$(eval $(call eco_revision,$(n))))
$(foreach n,1 2,$(eval $(call eco_cells_rule,$(n))))

# The revision's top is timed with a two-cycle exception on write-data bits 27:24, which
# needs its proof
signoff-$(TOP)_eco3: prove-multicycle
