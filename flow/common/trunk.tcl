# Clock trunk and branches

set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_delay_buffer BUFx2_ASAP7_75t_R

# Give a pin's location in microns
proc trunk_pin_location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        error "trunk: [[$term getInst] getName]/[[$term getMTerm] getName] has no location"
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Make a buffer at a spot, its output on a new net of the clock
proc trunk_make_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Spots every spacing microns along a path of points, the first on the first point
proc trunk_spots {points spacing} {
    set spots [list [lindex $points 0]]
    set carried 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x1 y1
        lassign [lindex $points $index] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set step [expr {$spacing - $carried}]
        while {$step < $length} {
            set fraction [expr {$step / $length}]
            lappend spots [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
            set step [expr {$step + $spacing}]
        }
        set carried [expr {$length - ($step - $spacing)}]
    }
    return $spots
}

# Chain buffers along a path, the first fed from a net, the last driving the loads
proc trunk_chain {prefix input_net loads points spacing} {
    set net $input_net
    set first ""
    set index 0
    foreach spot [trunk_spots $points $spacing] {
        set inst [trunk_make_buffer ${prefix}_$index $::trunk_buffer {*}$spot]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm Y] getNet]
        if {$first eq ""} {
            set first $inst
        }
        incr index
    }
    foreach term $loads {
        $term disconnect
        $term connect $net
    }
    puts [format "report: %s, %d buffers" $prefix $index]
    return $first
}

# Take out the buffers that the tree builder put between a net and a pin, and feed the
# pin from that net
proc trunk_strip {term root_net} {
    set removed 0
    while {[$term getNet] ne $root_net} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "trunk: nothing drives [[$term getNet] getName]"
        }
        set inst [$driver getInst]
        set upper [[$inst findITerm A] getNet]
        set net [$term getNet]
        if {[llength [$net getITerms]] > 2} {
            $term disconnect
            $term connect $upper
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $term connect $upper
        incr removed
    }
    $term disconnect
    puts [format "report: %d buffers of the tree builder taken out ahead of %s" $removed [[$term getInst] getName]]

    # Take out buffers left driving nothing
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set found 1
        }
    }
}

# Build a branch from a trunk net through the points to one clock pin
proc trunk_branch {name root_net term points spacing} {
    set path [concat $points [list [trunk_pin_location $term]]]
    trunk_chain clock_$name $root_net [list $term] $path $spacing
}

# Read a hardened block's clock insertion delay from its view, at the slew of its tree
proc trunk_view_insertion {lib_file} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "trunk: no max_clock_tree_path in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "trunk: no template $template in $lib_file"
    }
    set slews [split [string map {" " ""} $slews] ,]
    set delays [split [string map {" " ""} $values] ,]
    set slew $::clock_slew
    set insertion [lindex $delays end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set low [lindex $slews [expr {$index - 1}]]
        set high [lindex $slews $index]
        if {$slew <= $high} {
            set fraction [expr {max(0.0, ($slew - $low) / ($high - $low))}]
            set insertion [expr {[lindex $delays [expr {$index - 1}]] + $fraction * ([lindex $delays $index] - [lindex $delays [expr {$index - 1}]])}]
            break
        }
    }
    puts [format "report: partition insertion delay %.1f ps at %.1f ps slew, from its view" $insertion $slew]
    return $insertion
}

# Mean clock arrival of the top's own flops, or of some of them, or of all but some
proc trunk_mean_arrival {clock {only {}} {except {}}} {
    set latencies {}
    set pins [expr {[llength $only] ? [get_pins $only] : [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]}]
    set skipped [dict create {*}[concat {*}[lmap name $except { list $name 1 }]]]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match u_quad* $name] || [dict exists $skipped $name]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Put delay buffers in front of a clock pin until it leads the mean arrival of the other
# flops by an insertion delay, within the tolerance: a partition's pin by the partition's
# own, or a subtree's root by nothing, judged at the subtree's flops
proc trunk_align {term insertion tolerance {sinks {}}} {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set aim [expr {[trunk_mean_arrival clk_core {} $sinks] - $insertion}]
    set added 0
    while 1 {
        set arrival [expr {[llength $sinks] ? [trunk_mean_arrival clk_core $sinks] : [get_property [get_pins $name] arrival_max_rise]}]
        if {$aim - $arrival <= $tolerance || $added >= 40} break
        lassign [trunk_pin_location $term] x y
        set inst [trunk_make_buffer clock_delay_[[$term getInst] getName]_$added $::trunk_delay_buffer $x [expr {$y - 1.0}]]
        set net [$term getNet]
        $term disconnect
        [$inst findITerm A] connect $net
        $term connect [[$inst findITerm Y] getNet]
        incr added
        estimate_parasitics -placement
    }
    puts [format "report: %s at %.1f ps, aim %.1f ps (mean %.1f less %.1f), %d delay buffers" $name $arrival $aim \
        [expr {$aim + $insertion}] $insertion $added]
    if {$arrival - $aim > $tolerance} {
        puts [format "report: %s branch is %.1f ps late" $name [expr {$arrival - $aim}]]
    }
}
