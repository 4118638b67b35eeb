# Stand-in hand-off constraints that still measure the clock arrival as they are read
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 430 [get_ports d]
set_input_delay {*}$core -min 0 [get_ports d]
set_output_delay {*}$core -max 370 [get_ports q]
set_output_delay {*}$core -min 0 [get_ports q]
