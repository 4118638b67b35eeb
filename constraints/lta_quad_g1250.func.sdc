# lta_quad functional mode, 1.25 GHz grade

# Core clock
create_clock -name clk_core -period 800 [get_ports clk_core]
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
# lane staging. Of the 773 ps between the two registers (800 ps less 27 ps), the top takes
# what its paths took on the 1.125 GHz layout timed at 800 ps (run P1), rounded up:
#   inputs:  lane words to the far partition 521 ps and write data 539 ps, so 520 ps, and
#            the write data must gain about 20 ps at the top
#   rs_req:  349 ps at most, so 380 ps; the request fans out to every slice register's
#            load enable, which takes the partition about 380 ps at the slow corner
#   outputs: 370 ps as at 1.125 GHz, since the partition's outputs keep 130 ps of it
# The partition keeps 253 ps from an input pin to its register, 393 ps from rs_req, and
# 403 ps from its register to an output pin. Hold is the partition's from the mean clock
# arrival (0 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Lane words, timestamp and reset from the top's staging registers
set lane_inputs [get_ports {lane_valid[*] lane_data[*] ts_value[*] rst_core_n}]
set_input_delay {*}$core -max 520 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# Register slice request from the top's register decode
set slice_inputs [get_ports {rs_we rs_addr[*] rs_wdata[*]}]
set_input_delay {*}$core -max 520 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_input_delay {*}$core -max 380 [get_ports rs_req]
set_input_delay {*}$core -min 0 [get_ports rs_req]

# Events and register slice answer to the top's spine
set spine_outputs [get_ports {evt_valid[*] evt_data[*] rs_ack rs_rdata[*]}]
set_output_delay {*}$core -max 370 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 520 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
