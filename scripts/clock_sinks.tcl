# Clock arrival at every clk_core sink

# Collect register and SRAM clock pins, which may come twice
set sinks [all_registers -clock [get_clocks clk_core] -clock_pins]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram_*" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            lappend sinks $pin
        }
    }
}

# Write early and late arrival of the rising edge to the caller's sink_file
set out [open $sink_file w]
foreach pin $sinks {
    puts $out "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
close $out
puts "SINKS [llength $sinks]"
