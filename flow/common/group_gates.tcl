# Clock-gate groups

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

# Find the median of a group's cell centres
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

# Measure the farthest cell of a group from its centre, in um
proc group_spread {insts centre} {
    lassign $centre cx cy
    set spread 0
    foreach inst $insts {
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2 - $cx}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2 - $cy}]
        set spread [expr {max($spread, abs($dx) + abs($dy))}]
    }
    return [expr {$spread / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Move a cell's centre to a point
proc move_centre {inst x y} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
}

# Find the clock gates of a pattern that drive registers
proc grouped_gates {pattern} {
    set gates {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$gate getName]] && [llength [gate_sinks $gate]]} {
            lappend gates $gate
        }
    }
    if {![llength $gates]} {
        error "no clock gate matches $pattern"
    }
    return $gates
}

# Measure the widest group of a pattern, in um
proc widest_group {pattern} {
    set widest 0
    foreach gate [grouped_gates $pattern] {
        set sinks [gate_sinks $gate]
        set widest [expr {max($widest, [group_spread [concat $sinks [list $gate]] [group_centre $sinks]])}]
    }
    return $widest
}

# Pull each group's registers within the radius of their median and put the gate there
proc group_gates {pattern radius_um} {
    set radius [ord::microns_to_dbu $radius_um]
    set moved 0
    set gates [grouped_gates $pattern]
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        lassign [group_centre $sinks] cx cy
        foreach inst $sinks {
            if {[$inst isFixed]} continue
            set box [$inst getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $cx}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $cy}]
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance > $radius} {
                set scale [expr {$radius / $distance}]
                move_centre $inst [expr {$cx + $dx * $scale}] [expr {$cy + $dy * $scale}]
                incr moved
            }
        }
        move_centre $gate $cx $cy
    }
    return [list [llength $gates] $moved]
}
