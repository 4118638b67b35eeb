# Stand-in hand-off constraints whose register names carry a dollar sign in braces, and
# whose output budget is still a variable
current_design lta_quad
create_clock -name clk_core -period 888.9000 [get_ports {clk_core}]
set_clock_uncertainty -setup 27.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 60.0000 -clock [get_clocks {clk_core}] -add_delay -min [get_ports {d}]
set_input_delay 490.0000 -clock [get_clocks {clk_core}] -add_delay -max [get_ports {d}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_first$_DFF_P_}]\
           [get_cells {u_second$_DFF_P_}]] 430.0000
set_output_delay -60.0000 -clock [get_clocks {clk_core}] -add_delay -min [get_ports {q}]
set_output_delay $output_budget -clock [get_clocks {clk_core}] -add_delay -max [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
