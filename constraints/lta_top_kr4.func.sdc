# lta_top_kr4 functional mode

# Core clock
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register-port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The capture SRAM has a typical view only, so it is derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Register crossing
#
# The four-phase handshake holds address, write data and read data until the synchronized
# request or acknowledge is seen two edges later, so only the spread between the bits of a
# word is bounded, by one core period, whatever the clocks' phases.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The clocks have no phase relation, so a hold check across the crossing means nothing.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The clocks have no phase relation, so a hold check across the crossing means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# Lane words from the SerDes wrappers
set_input_delay {*}$core -max 400 [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_valid[*] lane_data[*]}]

# Event stream to the capture DMA
set_input_delay {*}$core -max 445 [get_ports evt_ready]
set_input_delay {*}$core -min 0 [get_ports evt_ready]
set_output_delay {*}$core -max 445 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {evt_valid evt_data[*]}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Write-data bits 31:24 into the partitions
#
# The base partition reads these bits nowhere, so its views give their pins no check and
# the nets would go untimed. They are held to the partition's own input budget for rs_*
# (430 ps from the mean clock arrival), measured from the decode's register, so that a
# metal-only revision that reads them meets one cycle as the other write-data bits do.
set unread_write_data_starts {}
set unread_write_data_ends {}
foreach bit {24 25 26 27 28 29 30 31} {
    lappend unread_write_data_starts [format {u_decode.write_data_q[%d]$_DFF_P_} $bit]
    lappend unread_write_data_ends [format {u_quad0/rs_wdata[%d]} $bit] [format {u_quad1/rs_wdata[%d]} $bit]
}
set_max_delay 430 -ignore_clock_latency -from [get_cells $unread_write_data_starts] -to [get_pins $unread_write_data_ends]

# Resets
set_input_delay {*}$core -max 0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$register -max 0 [get_ports rst_reg_n]
set_input_delay {*}$register -min 0 [get_ports rst_reg_n]

# The reset pins are asynchronous and reach only the clears of their synchronizers' first
# two flops. Their paths are bounded by one period of their own clock instead of a recovery check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_core_n]
# The reset pins are asynchronous and reach only the clears of their synchronizers' first
# two flops. Their paths are bounded by one period of their own clock instead of a recovery check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]

# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_core_n]
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_reg_n]

# Scan ports: chains 0 to 10 run on the core clock and chain 11 on the register-port clock
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 200 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register -max 200 [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max 200 [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]
