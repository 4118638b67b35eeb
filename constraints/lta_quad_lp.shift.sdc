# lta_quad scan shift mode, power-recovered build
#
# The power-recovered build keeps every clock, budget and exception of the 1.125 GHz grade:
# this file is constraints/lta_quad.shift.sdc with this header.

# Core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The history SRAM has a typical view only, so it is derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable is held high for the whole shift, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
#
# The functional ports keep their functional budgets. The scan ports reach the top's scan
# ports without a register between, so the top takes half of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Functional inputs
set functional_inputs [get_ports {lane_valid[*] lane_data[*] ts_value[*] rst_core_n rs_req rs_we rs_addr[*] rs_wdata[*]}]
set_input_delay {*}$core -max 430 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs

# Functional outputs
set functional_outputs [get_ports {evt_valid[*] evt_data[*] rs_ack rs_rdata[*]}]
set_output_delay {*}$core -max 370 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# Scan chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
