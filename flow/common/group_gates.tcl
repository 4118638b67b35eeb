# Clock gates at their registers

# Find the registers behind a clock gate's output
proc gate_sinks {gate} {
    set sinks {}
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $sinks
    }
    foreach term [[$output getNet] getITerms] {
        if {[$term getInst] ne $gate && [$term isInputSignal]} {
            lappend sinks [$term getInst]
        }
    }
    return [lsort -unique $sinks]
}

# Find the median of the cells' centres
proc group_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {[llength $insts] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Measure a cell's distance from a point, in um
proc centre_distance {inst centre} {
    lassign $centre cx cy
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    return [ord::dbu_to_microns $distance]
}

# Put each clock gate of the pattern at the median of its registers, so that the branch it
# drives reaches no farther than its farthest register from that point
proc centre_gates {pattern} {
    set count 0
    set before 0
    set reach 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$gate getName]]} continue
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        set centre [group_centre $sinks]
        set before [expr {max($before, [centre_distance $gate $centre])}]
        foreach inst $sinks {
            set reach [expr {max($reach, [centre_distance $inst $centre])}]
        }
        set box [$gate getBBox]
        lassign $centre cx cy
        $gate setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "no clock gate of $pattern drives registers"
    }
    puts [format "report: %d clock gates put at their registers' median, up to %.1f um from it before; farthest register %.1f um from its gate's median" \
        $count $before $reach]
}
