# Commands of synthesis, layout and equivalence

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT

# Slow-corner Liberty of every Vt for synthesis
SLOW_LIBS := $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, scan flops (swapped in later), latches and crowded cells stay out
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_EFFORT ?= medium

# Synthesize a level into its folder, for the module of its name unless one is given:
# $(call synthesize,LEVEL,RTL,SDC,MACRO_LIBS,MACRO_LEFS,BLACKBOXES,RESETS[,MODULE,DEFINES])
define synthesize
	mkdir -p $(BUILD)/$(1)
	SYNTH_TOP=$(or $(8),$(1)) SYNTH_OUT=$(BUILD)/$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_DEFINES="$(9)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(4)" SYNTH_LEFS="$(CELL_LEFS) $(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|^synth:" $(BUILD)/$(1)/synth.log
endef

# Run a layout script on a level: $(call layout,LEVEL,SCRIPT,LOG[,SETTINGS])
define layout
	mkdir -p $(BUILD)/$(1)
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
	grep -h "^stage:\|^check:\|^scan:\|^report:" $(BUILD)/$(1)/$(3).log || true
endef

# Prove a layout netlist equal to the RTL read with the level's defines, in the level's folder,
# for the module of its name unless one is given: $(call prove,LEVEL,NETLIST,RTL,MACRO_LIBS[,MODULE,DEFINES])
# The scan outputs come off both sides and the scan enable is held low, so the proof
# covers the functional logic; the shift simulation covers the chains. The checker
# refuses inputs in its own folder or behind a link, so it runs in the real folder
# with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/$(1)/equivalence
STRIP_SCAN_OUT := !done && $$0 ~ "^module " top " *\\(" { collecting = 1 } \
    collecting { head = head $$0 "\n"; if ($$0 ~ /\);/) { gsub(/[ \t]*scan_out,\n/, "", head); \
    gsub(/,\n[ \t]*scan_out\);/, ");", head); printf "%s", head; collecting = 0; done = 1 }; next } \
    /^ *output .*[ ]scan_out;/ { sub(/output/, "wire") } { print }
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
define prove
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(or $(5),$(1)) $(foreach define,$(6),-D $(define)) $(foreach lib,$(SLOW_LIBS) $(4),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(3) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	awk -v top=$(or $(5),$(1)) '$(STRIP_SCAN_OUT)' $(2) > $(EQUIV_DIR)/in/layout.v
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/layout.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(or $(5),$(1))'" "verilog_design2_top: '$(or $(5),$(1))'" \
	    "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(4))" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: [clk_core]" "constants: {scan_en: 0}" \
	    "ignored_cells: $(call yaml_list,$(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt)))" \
	    "report_json: report.json" "log_file: equivalence.log" \
	    "threads: $(THREADS)" "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: $(1) not proved (exit $$status)"; exit 1; fi
	echo "equivalence: $(1) proved"
endef

# Prove a top's netlist equal to its RTL read with the given defines, with the partition and
# the SRAMs compared at their pins, in FOLDER under the build folder:
# $(call prove_top,FOLDER,MODULE,NETLIST,RTL,MACRO_LIBS,BLACKBOXES,CLOCKS[,DEFINES])
# The checker takes several clocks only with its control rule off, so this proof does not
# look for glitches on clocks and resets and does not judge the clock crossings. A pass also
# needs every compare point of the RTL compared and none left open.
STRIP_SCAN_PORT := !done && $$0 ~ "^module " top "[ (]" { collecting = 1 } \
    collecting { head = head $$0 "\n"; if ($$0 ~ /\);/) { gsub(/scan_out[ \t]*,[ \t\n]*/, "", head); \
    gsub(/,[ \t\n]*scan_out[ \t\n]*\);/, ");", head); printf "%s", head; collecting = 0; done = 1 }; next } \
    /^[ \t]*output .*[ ]scan_out;/ { sub(/output/, "wire") } { print }
PROVE_TOP_DIR = $(realpath $(BUILD))/$(1)
define prove_top
	@test -f $(3) || { echo "equivalence: no netlist $(3): FAIL"; exit 1; }
	rm -rf $(PROVE_TOP_DIR) && mkdir -p $(PROVE_TOP_DIR)/in
	@echo "equivalence: $(notdir $(1)) netlist $(3) against the RTL of $(2), boxes $(6) and the SRAMs"
	$(SYNTH_TOOL) ref --top $(2) $(foreach define,$(8),-D $(define)) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) \
	    $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out --findings $(PROVE_TOP_DIR)/in/findings.txt \
	    -o $(PROVE_TOP_DIR)/in/reference.v $(4) > $(PROVE_TOP_DIR)/reference.log 2>&1 \
	    || { tail -20 $(PROVE_TOP_DIR)/reference.log; exit 1; }
	awk -v top=$(2) '$(STRIP_SCAN_PORT)' $(3) > $(PROVE_TOP_DIR)/in/netlist.v
	@if sed -n '/^module $(2)[ (]/,/);/p' $(PROVE_TOP_DIR)/in/netlist.v | grep -qw scan_out; then \
	    echo "equivalence: the scan outputs of $(3) were not taken off: FAIL"; exit 1; fi
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	    "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(5))" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: $(call yaml_list,$(7))" "control_rule: off" "constants: {scan_en: 0}" \
	    "ignored_cells: $(call yaml_list,$(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt)))" \
	    "report_json: report.json" "log_file: equivalence.log" \
	    "threads: $(THREADS)" "budget_wall_s: 1800" > $(PROVE_TOP_DIR)/job.yaml
	@cd $(PROVE_TOP_DIR) && timeout 2400 $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    python3 -B $(CURDIR)/tools/equivalence_summary.py --name $(notdir $(1)) --status $$status --report report.json \
	        --log equivalence.log --reference in/reference.v --netlist in/netlist.v
endef
