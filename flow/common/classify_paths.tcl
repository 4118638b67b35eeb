# Setup paths by class

# Read a routed level with its slow-corner parasitics and a mode's constraints
set corners {slow}
source flow/$::env(BLOCK)/setup.tcl
read_db $::env(CLASSIFY_ODB)
if {[info exists ::env(CLASSIFY_SPEF)] && $::env(CLASSIFY_SPEF) ne ""} {
    read_spef $::env(CLASSIFY_SPEF)
} else {
    set_wire_values
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLASSIFY_SDC)
set_propagated_clock [all_clocks]
set threshold [expr {[info exists ::env(CLASSIFY_SLACK_MAX)] ? $::env(CLASSIFY_SLACK_MAX) : 50}]
set out [open $::env(CLASSIFY_OUT) w]

# Name the class of a path from its ends
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossing
    }
    if {[get_ports -quiet $start_name] ne ""} {
        return port_input
    }
    if {[get_ports -quiet $end_name] ne ""} {
        return port_output
    }
    set start_cell [get_property [get_cells -of_objects $start] ref_name]
    set end_cell [get_property [get_cells -of_objects $end] ref_name]
    if {$start_cell eq "lta_quad" || $end_cell eq "lta_quad"} {
        return partition_pin
    }
    if {[string match fakeram* $start_cell] || [string match fakeram* $end_cell]} {
        return sram
    }
    if {[string match ICG* $end_cell]} {
        return gate_enable
    }
    if {[string match *u_lock.* $end_name]} {
        return lock
    }
    if {[string match *u_aligner.* $end_name]} {
        return aligner
    }
    return register
}

# Take the worst path of every endpoint under the threshold
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $threshold]
set classes {port_input port_output partition_pin crossing sram gate_enable lock aligner register}
foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set tns($class) 0.0
    set worst($class) {}
}
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        set tns($class) [expr {$tns($class) + $slack}]
    }
    if {[llength $worst($class)] < 5} {
        lappend worst($class) [format "%8.1f  %s -> %s" $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Write the table and each class's worst paths
puts $out [format "# %s, %s, slow corner, endpoints under %s ps of slack" $::env(BLOCK) [file tail $::env(CLASSIFY_SDC)] $threshold]
puts $out [format "%-14s %8s %8s %10s %10s" class endpoints failing worst_ps tns_ps]
foreach class $classes {
    set first [expr {[llength $worst($class)] ? [lindex [lindex $worst($class) 0] 0] : "-"}]
    puts $out [format "%-14s %8d %8d %10s %10.1f" $class $count($class) $failing($class) $first $tns($class)]
}
foreach class $classes {
    if {![llength $worst($class)]} continue
    puts $out "\n## $class"
    foreach line $worst($class) {
        puts $out $line
    }
}
close $out
puts "report: [llength $paths] endpoints classified into $::env(CLASSIFY_OUT)"
