# Proofs of the power-recovered build's SRAM clock gates

BUILD ?= build
THREADS ?= 4

# The lane with the history SRAM's clock gate against the 1.125 GHz grade's lane, equal at
# its ports at every edge from reset, with covers of lock, its loss and a new lock within
# 120 cycles, and a bad case that gates the SRAM on writes alone and must fail
LP_LANE_DIR := $(BUILD)/formal/lp_lane
LP_LANE_RTL := $(addprefix rtl/,lta_clock_gate.v lta_sram_256x64.v lta_marker_search.v lta_lock_rule.v lta_lock.v \
    lta_aligner.v lta_field_decoder.v lta_prbs_checker.v lta_history.v lta_lane.v)
.PHONY: prove-lp-lane
prove-lp-lane: formal/lp_lane.sby formal/lp_lane.sv formal/lp_lane_clock.v formal/clock_gate_model.v \
    formal/share_state.py $(LP_LANE_RTL) tb/models/fakeram_256x64.v
	rm -rf $(LP_LANE_DIR) && mkdir -p $(LP_LANE_DIR)
	{ echo '`define LTA_SRAM_GATE'; sed 's/^module lta_history /module lta_history_gated /' rtl/lta_history.v; \
	    echo '`undef LTA_SRAM_GATE'; } > $(LP_LANE_DIR)/lta_history_gated.v
	{ echo '`define LTA_SRAM_GATE'; sed -e 's/^module lta_lane /module lta_lane_gated /' \
	    -e 's/^\( *\)lta_history u_history /\1lta_history_gated u_history /' rtl/lta_lane.v; \
	    echo '`undef LTA_SRAM_GATE'; } > $(LP_LANE_DIR)/lta_lane_gated.v
	sed -e 's/^module lta_history_gated /module lta_history_bad /' -e '/u_sram_gate (/,/);/s/(sram_enable)/(sram_write)/' \
	    $(LP_LANE_DIR)/lta_history_gated.v > $(LP_LANE_DIR)/lta_history_bad.v
	sed -e 's/^module lta_lane_gated /module lta_lane_bad /' -e 's/lta_history_gated u_history /lta_history_bad u_history /' \
	    $(LP_LANE_DIR)/lta_lane_gated.v > $(LP_LANE_DIR)/lta_lane_bad.v
	grep -q 'lta_history_gated u_history ' $(LP_LANE_DIR)/lta_lane_gated.v || { echo "prove-lp-lane: the gated lane does not use the gated history"; exit 1; }
	if [ "$$(diff $(LP_LANE_DIR)/lta_history_gated.v $(LP_LANE_DIR)/lta_history_bad.v | grep -c '^>')" != 2 ]; then \
	    echo "prove-lp-lane: the bad case is not the gated history with one enable changed"; exit 1; fi
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#^lta_\(history\|lane\)_\(gated\|bad\)\.v#$(abspath $(LP_LANE_DIR))/&#' \
	    formal/lp_lane.sby > $(LP_LANE_DIR)/lp_lane.sby
	cd $(LP_LANE_DIR) && TMPDIR=/tmp sby -j $(THREADS) -f lp_lane.sby > sby.log 2>&1; status=$$?; \
	    grep -E "DONE|reached cover statement" sby.log; \
	    passed=$$(grep -c "\] DONE (PASS, rc=0)" sby.log); failed=$$(grep -c "_selftest\] DONE (FAIL, rc=0)" sby.log); \
	    if [ $$status -ne 0 ] || [ "$$passed" != 2 ] || [ "$$failed" != 1 ]; then \
	        echo "prove-lp-lane: not shown (exit $$status, $$passed of 2 tasks passed, bad case failed $$failed of 1)"; exit 1; fi
	@echo "prove-lp-lane: the gated lane equals the base lane at its ports at every edge from reset (k-induction over 6 cycles); lock, its loss and a new lock are reached within the 120-cycle cover bound; the bad case fails"

# The capture FIFO with its bank clock gates against the base FIFO, equal at its ports for
# 16 cycles from reset, with covers of a write and a read of each bank and of records
# leaving from both, and a bad case that gates bank 0 on writes alone and must fail
LP_FIFO_DIR := $(BUILD)/formal/lp_fifo
.PHONY: prove-lp-fifo
prove-lp-fifo: formal/lp_fifo.sby formal/lp_fifo.sv formal/lp_fifo_clock.v formal/clock_gate_model.v \
    rtl/lta_capture_fifo.v rtl/lta_clock_gate.v rtl/lta_sram_256x128.v tb/models/fakeram_256x128.v
	rm -rf $(LP_FIFO_DIR) && mkdir -p $(LP_FIFO_DIR)
	{ echo '`define LTA_SRAM_GATE'; sed 's/^module lta_capture_fifo /module lta_capture_fifo_gated /' rtl/lta_capture_fifo.v; \
	    echo '`undef LTA_SRAM_GATE'; } > $(LP_FIFO_DIR)/lta_capture_fifo_gated.v
	sed -e 's/^module lta_capture_fifo_gated /module lta_capture_fifo_bad /' \
	    -e '/u_bank_gate_0 (/,/);/s/(write_0 | read_0)/(write_0)/' \
	    $(LP_FIFO_DIR)/lta_capture_fifo_gated.v > $(LP_FIFO_DIR)/lta_capture_fifo_bad.v
	if [ "$$(diff $(LP_FIFO_DIR)/lta_capture_fifo_gated.v $(LP_FIFO_DIR)/lta_capture_fifo_bad.v | grep -c '^>')" != 2 ]; then \
	    echo "prove-lp-fifo: the bad case is not the gated FIFO with one enable changed"; exit 1; fi
	sed -e 's#@ROOT@#$(CURDIR)#g' -e 's#^lta_capture_fifo_\(gated\|bad\)\.v#$(abspath $(LP_FIFO_DIR))/&#' \
	    formal/lp_fifo.sby > $(LP_FIFO_DIR)/lp_fifo.sby
	cd $(LP_FIFO_DIR) && TMPDIR=/tmp sby -j $(THREADS) -f lp_fifo.sby > sby.log 2>&1; status=$$?; \
	    grep -E "DONE|reached cover statement" sby.log; \
	    passed=$$(grep -c "\] DONE (PASS, rc=0)" sby.log); failed=$$(grep -c "_selftest\] DONE (FAIL, rc=0)" sby.log); \
	    if [ $$status -ne 0 ] || [ "$$passed" != 2 ] || [ "$$failed" != 1 ]; then \
	        echo "prove-lp-fifo: not shown (exit $$status, $$passed of 2 tasks passed, bad case failed $$failed of 1)"; exit 1; fi
	@echo "prove-lp-fifo: the gated capture FIFO equals the base FIFO at its ports for 16 cycles from reset; the bad case fails"

# Both proofs of the power-recovered build's RTL
.PHONY: prove-lp-rtl
prove-lp-rtl: prove-lp-lane prove-lp-fifo
