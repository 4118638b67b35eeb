# Stand-in top constraints whose worst paths lie outside the first path group
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 700 [get_ports {q[*] top_q}]

# Bound the top register's input on its own
# The path delay group that this makes is listed ahead of clk_core and holds the best slack on both sides.
set_max_delay 500 -ignore_clock_latency -from [get_ports d] -to [get_pins u_top_reg/D]
set_min_delay 0 -ignore_clock_latency -from [get_ports d] -to [get_pins u_top_reg/D]
