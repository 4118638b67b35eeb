# SRAM clock pins around the tree

# Take the SRAM clock pins off the clock net before the tree is built, since the tree
# builder gives macros a tree of their own, clocked apart from the flops
proc detach_sram_clocks {clock_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock_port] getNet]
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match fakeram_* [[$inst getMaster] getName]]} continue
        set term [$inst findITerm clk]
        if {[$term getNet] eq $net} {
            $term disconnect
            lappend pins $term
        }
    }
    return $pins
}

# Follow a net up through tree buffers to the root, failing at a clock gate
proc ungated {net root} {
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Hang each SRAM on the net of the nearest tree buffer of ungated flops, so that it sees
# their arrival. A net higher up clocks it early, which eases hold at its inputs but
# breaks the partition's skew limit, since the skew counts the SRAMs too.
proc attach_sram_clocks {clock_port pins} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]

    # Find the tree buffers that drive ungated flops
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $leaves $net] && $net ne $root && [ungated $net $root]} {
            dict set leaves $net [[$net getFirstOutput] getInst]
        }
    }

    foreach term $pins {
        lassign [$term getAvgXY] found x y
        set best ""
        set best_distance 1e12
        dict for {net buffer} $leaves {
            lassign [$buffer getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        $term connect [[$best findITerm Y] getNet]

        # Drive the SRAM's clock pin from a strong buffer, because its load slows the
        # edge at the flops that share the leaf
        $best swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
        puts [format "report: %s clocked from the tree buffer %s, %.1f um away" [[$term getInst] getName] [$best getName] \
            [ord::dbu_to_microns $best_distance]]
    }
}

# Find the flops that a clock net reaches through tree buffers and inverters
proc clocked_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend flops "[$inst getName]/CLK"
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# Hang each clock gate whose flops arrive later than the clock's mean by more than the limit on
# the net one buffer higher up. The tree builder balances gated branches coarsely, and a
# late branch of port registers breaks the port skew limit.
proc advance_late_gates {clock limit} {
    set block [ord::get_db_block]
    set latencies [lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set flops [clocked_flops [[$inst findITerm GCLK] getNet]]
        if {![llength $flops]} continue
        set late [lmap pin $flops { get_property [get_pins $pin] arrival_max_rise }]
        set average [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set clock_term [$inst findITerm CLK]
        set driver [[$clock_term getNet] getFirstOutput]
        if {$average - $mean <= $limit || $driver eq "NULL"} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        $clock_term disconnect
        $clock_term connect $upper
        incr moved
        puts [format "report: clock gate %s hung one buffer higher, its flops were %.1f ps late" [$inst getName] [expr {$average - $mean}]]
    }
    return $moved
}
