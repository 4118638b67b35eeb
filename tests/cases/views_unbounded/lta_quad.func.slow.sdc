# Stand-in hand-off constraints, functional mode at the slow corner, with a maximum delay
# that ends on a pin to which no path runs from its start
current_design lta_quad
create_clock -name clk_core -period 888.9000 [get_ports {clk_core}]
set_clock_uncertainty -setup 27.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 60.0000 -clock [get_clocks {clk_core}] -add_delay -min [get_ports {d}]
set_input_delay 490.0000 -clock [get_clocks {clk_core}] -add_delay -max [get_ports {d}]
set_output_delay -60.0000 -clock [get_clocks {clk_core}] -add_delay -min [get_ports {q}]
set_output_delay 310.0000 -clock [get_clocks {clk_core}] -add_delay -max [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {d}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_max_delay 100.0000 -from [get_cells {u_second}] -to [get_pins {u_first/D}]
