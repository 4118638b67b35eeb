# Commands of synthesis, layout and equivalence for the late changes

# Synthesize a revised design into its own folder, with the base's libraries, cells and
# script: $(call eco_synthesize,TOP,DIR,RTL,SDC,MACRO_LIBS,MACRO_LEFS,RESETS)
define eco_synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_LEFS="$(CELL_LEFS) $(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" SYNTH_RESETS="$(7)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|^synth:" $(2)/synth.log
endef

# Run a layout script of a block in a revision's folder: $(call eco_layout,BLOCK,DIR,SCRIPT,LOG[,SETTINGS])
define eco_layout
	mkdir -p $(2)
	BLOCK=$(1) BUILD_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1 \
	    || { tail -30 $(2)/$(4).log; exit 1; }
	grep -h "^stage:\|^check:\|^scan:\|^report:" $(2)/$(4).log || true
endef

# Prove a revised layout netlist equal to the revised RTL, as the base's proof does.
# DIR lies under the build folder: $(call eco_prove,TOP,DIR,NETLIST,RTL,MACRO_LIBS)
ECO_EQUIV_DIR = $(realpath $(BUILD))/$(1)/equivalence
define eco_prove
	rm -rf $(call ECO_EQUIV_DIR,$(2)) && mkdir -p $(call ECO_EQUIV_DIR,$(2))/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) --remove-port scan_out \
	    --findings $(call ECO_EQUIV_DIR,$(2))/in/findings.txt -o $(call ECO_EQUIV_DIR,$(2))/in/reference.v $(4) \
	    > $(call ECO_EQUIV_DIR,$(2))/reference.log 2>&1 || { tail -20 $(call ECO_EQUIV_DIR,$(2))/reference.log; exit 1; }
	awk -v top=$(1) '$(STRIP_SCAN_OUT)' $(3) > $(call ECO_EQUIV_DIR,$(2))/in/layout.v
	printf '%s\n' \
	    "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/layout.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(5))" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: [clk_core]" "constants: {scan_en: 0}" \
	    "ignored_cells: $(call yaml_list,$(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt)))" \
	    "report_json: report.json" "log_file: equivalence.log" \
	    "threads: $(THREADS)" "budget_wall_s: 1800" > $(call ECO_EQUIV_DIR,$(2))/job.yaml
	cd $(call ECO_EQUIV_DIR,$(2)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: $(3) not proved (exit $$status)"; exit 1; fi
	echo "equivalence: $(3) proved"
endef
