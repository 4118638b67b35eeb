# lta_top finish, 1.25 GHz grade

source flow/lta_top/finish.tcl

# Report the paths into the write-data bits that only the partitions' spare flops read,
# timed at one cycle like every other partition input
set spare_inputs {}
foreach quad {0 1 2 3} {
    for {set bit 24} {$bit < 32} {incr bit} {
        lappend spare_inputs [get_pins "u_quad$quad/rs_wdata\[$bit\]"]
    }
}
report_checks -path_delay max -corner slow -group_path_count 32 -endpoint_path_count 1 -to $spare_inputs \
    > $build/6_final_spare_inputs.rpt
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 32 -endpoint_path_count 1 -to $spare_inputs]
set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
puts [format "report: %d of %d partition inputs read by spare flops timed at one cycle, worst setup slack %.1f ps" \
    [llength $paths] [llength $spare_inputs] $worst]
