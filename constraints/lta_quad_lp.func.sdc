# lta_quad functional mode, power-recovered build
#
# The power-recovered build keeps every clock, budget and exception of the 1.125 GHz grade:
# this file is constraints/lta_quad.func.sdc with this header.

# Core clock
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The history SRAM has a typical view only, so it is derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
#
# Every port is registered on both sides, and the top's register is in its spine or its
# lane staging. Of the 861.9 ps between the two registers (888.9 ps less 27 ps), the top takes:
#   inputs:  clock to output 55 ps, up to 250 um of buffered route at 1 ps/um 250 ps,
#            skew across the hierarchy 100 ps, margin 25 ps = 430 ps
#   outputs: up to 220 um of route 220 ps, setup 25 ps, skew 100 ps, margin 25 ps = 370 ps
# The partition keeps 432 ps from an input pin to its register and 492 ps from its
# register to an output pin. Hold is the partition's from the mean clock arrival (0 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Lane words, timestamp and reset from the top's staging registers
set lane_inputs [get_ports {lane_valid[*] lane_data[*] ts_value[*] rst_core_n}]
set_input_delay {*}$core -max 430 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# Register slice request from the top's register decode
set slice_inputs [get_ports {rs_req rs_we rs_addr[*] rs_wdata[*]}]
set_input_delay {*}$core -max 430 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs

# Events and register slice answer to the top's spine
set spine_outputs [get_ports {evt_valid[*] evt_data[*] rs_ack rs_rdata[*]}]
set_output_delay {*}$core -max 370 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 430 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
