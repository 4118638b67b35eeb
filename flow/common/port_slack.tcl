# Port slacks

# Return the worst setup and hold slack of the paths through each port but the clocks',
# as {port {setup hold}}, INF where no path is timed
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set worst [list [get_property $port slack_max] [get_property $port slack_min]]
        if {[get_property $port direction] eq "input" && [unreached $port {*}$worst]} {
            set worst [path_slacks $port]
        }
        dict set slacks [get_full_name $port] $worst
    }
    return $slacks
}

# OpenSTA gives an input that reaches no timed endpoint the slacks of a required time
# of 0, so such an input is settled by its paths, which are slower to find
proc unreached {port setup hold} {
    if {![string is double -strict $setup] || abs($setup) > 1e29} {
        return 0
    }
    set pin [sta::get_port_pin $port]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    expr {abs($setup + $late) < 1e-3 && abs($hold - $early) < 1e-3}
}

proc path_slacks {port} {
    set worst {}
    foreach side {max min} {
        set slack INF
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "INF" || $value < $slack} {
                set slack $value
            }
        }
        lappend worst $slack
    }
    return $worst
}
