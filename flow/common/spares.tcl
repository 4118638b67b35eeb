# Spare cells

# Each set holds the same mix: scan flops on the free-running clock of the logic it
# serves, with the data input tied low, and gates with every input tied low and the
# output open. A set lies at the centre of the placed instances that its patterns match.
# The gates and tie cells are kept from removal. The flops stay free, because the clock
# tree builder stops on a flop that it may not touch; the scan stitch that follows takes
# them into the chains.
set spare_gates {
    NAND2x1_ASAP7_75t_R 2 nand2
    NOR2x1_ASAP7_75t_R 2 nor2
    AND2x2_ASAP7_75t_R 3 and2
    OR2x2_ASAP7_75t_R 2 or2
    AO21x1_ASAP7_75t_R 3 ao21
    AOI21x1_ASAP7_75t_R 1 aoi21
    OAI21x1_ASAP7_75t_R 1 oai21
    XOR2x2_ASAP7_75t_R 1 xor2
    INVx1_ASAP7_75t_R 2 inv
    BUFx2_ASAP7_75t_R 1 buf
    HB1xp67_ASAP7_75t_R 2 delay
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops 3
set spare_tie TIELOx1_ASAP7_75t_R

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_row_height [ord::microns_to_dbu 0.27]
set spare_pitch [ord::microns_to_dbu 1.08]
set spare_site [ord::microns_to_dbu $site_width]

# Follow a clock pin back through buffers and clock gates to the port's net
proc spare_clock_net {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "spares: no clock port behind [[$term getInst] getName]"
}

# Make a cell of the set at a slot of its block, 6 cells wide
proc spare_cell {set_name master_name index slot x y} {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master "spare_${set_name}_$index"]
    set column [expr {$slot % 6 - 3}]
    set row [expr {$slot / 6 - 2}]
    set cell_x [expr {($x + $column * $::spare_pitch) / $::spare_site * $::spare_site}]
    set cell_y [expr {($y + $row * $::spare_row_height) / $::spare_row_height * $::spare_row_height}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock a spare flop from the clock's net, or from the nearest free-running leaf where
# the tree is built and its leaves are listed
proc spare_clock_target {net x y} {
    if {![info exists ::spare_leaves]} {
        return $net
    }
    set best NULL
    set best_distance -1
    foreach leaf $::spare_leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Take the scan enable of the nearest chain flop once the enable tree is built, else the port's
proc spare_enable_net {x y} {
    set port_net [[$::spare_block findBTerm scan_en] getNet]
    set best $port_net
    set best_distance -1
    foreach inst [$::spare_block getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || $net eq $port_net} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Find or make the net of an input port, for a spare flop that samples it
proc spare_input_net {port} {
    set term [$::spare_block findBTerm $port]
    if {$term eq "NULL"} {
        error "spares: no port $port"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::spare_block $port]
        $term connect $net
    }
    puts "spares: $port sampled by a spare flop"
    return $net
}

# Map the placed cell area in bins, for the search of an empty spot
proc spare_density_map {} {
    set bin [ord::microns_to_dbu $::spare_bin]
    array unset ::spare_area
    foreach inst [$::spare_block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
        if {![info exists ::spare_area($key)]} {
            set ::spare_area($key) 0
        }
        incr ::spare_area($key) [expr {[$box getDX] * [$box getDY] / 1000}]
    }
}

# Find the spot inside the region and out of the keep-out bands, within the search
# radius of a centre, whose window of bins holds the least cell area. Nearer wins a tie.
proc spare_spot {x y} {
    if {![array exists ::spare_area]} {
        spare_density_map
    }
    set bin [ord::microns_to_dbu $::spare_bin]
    lassign [lmap value $::spare_region { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set x [expr {min(max($x, $x1), $x2)}]
    set y [expr {min(max($y, $y1), $y2)}]
    set reach [expr {[ord::microns_to_dbu $::spare_radius] / $bin}]
    set best {}
    set best_cost -1
    for {set column [expr {-$reach}]} {$column <= $reach} {incr column} {
        for {set row [expr {-$reach}]} {$row <= $reach} {incr row} {
            set spot_x [expr {$x + $column * $bin}]
            set spot_y [expr {$y + $row * $bin}]
            if {$spot_x < $x1 || $spot_x > $x2 || $spot_y < $y1 || $spot_y > $y2} continue
            set blocked 0
            foreach {south north} $::spare_keepout {
                if {$spot_y > [ord::microns_to_dbu $south] && $spot_y < [ord::microns_to_dbu $north]} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            set area 0
            for {set dx -2} {$dx <= 2} {incr dx} {
                for {set dy -1} {$dy <= 1} {incr dy} {
                    set key "[expr {$spot_x / $bin + $dx}],[expr {$spot_y / $bin + $dy}]"
                    if {[info exists ::spare_area($key)]} {
                        incr area $::spare_area($key)
                    }
                }
            }
            set cost [expr {$area * 1000 + abs($column) + abs($row)}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best [list $spot_x $spot_y]
                set best_cost $cost
            }
        }
    }
    if {![llength $best]} {
        error "spares: no spot for a set near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $best
}

# Find the anchors of each set, and split them into bands from south to north
set spare_insts {}
set spare_count 0
foreach {prefix patterns bands} $spare_sets {
    set anchors {}
    foreach inst [$spare_block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                lappend anchors $inst
                break
            }
        }
    }
    if {[llength $anchors] < $bands} {
        error "spares: [llength $anchors] instances match $prefix"
    }
    set sorted [lsort -integer -index 1 [lmap inst $anchors { list $inst [lindex [$inst getLocation] 1] }]]
    set total [llength $sorted]

    for {set band 0} {$band < $bands} {incr band} {
        set set_name [expr {$bands > 1 ? "$prefix$band" : $prefix}]
        set members [lrange $sorted [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]

        # Centre of the band, and the clock of most of its flops
        set x 0
        set y 0
        array unset clock_votes
        foreach item $members {
            set inst [lindex $item 0]
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            set clock_term [$inst findITerm CLK]
            if {$clock_term ne "NULL" && [[$inst getMaster] isSequential]} {
                set net [spare_clock_net $clock_term]
                set key [$net getName]
                set clock_net($key) $net
                incr clock_votes($key)
            }
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]

        # Keep the set inside the level's spare region, out of its crowded bands, and on
        # the emptiest spot near its centre
        if {[info exists spare_region]} {
            lassign [spare_spot $x $y] x y
        }
        if {![array size clock_votes]} {
            error "spares: no flop among the anchors of $set_name"
        }
        set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get clock_votes]] 0]

        # Tie cell of the set
        set slot 0
        set tie [spare_cell $set_name $spare_tie tie $slot $x $y]
        set tie_net [odb::dbNet_create $spare_block "spare_${set_name}_tie_net"]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        incr slot

        # Gates, inputs tied and outputs open
        foreach {master count short} $spare_gates {
            for {set index 0} {$index < $count} {incr index} {
                set inst [spare_cell $set_name $master ${short}_$index $slot $x $y]
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal]} {
                        $term connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
                lappend spare_insts $inst
                incr slot
            }
        }

        # Scan flops on the free-running clock, data tied or on an unread input, scan enable joined
        set sampled {}
        if {[info exists spare_inputs] && [dict exists $spare_inputs $set_name]} {
            set sampled [dict get $spare_inputs $set_name]
        }
        for {set index 0} {$index < $spare_flops} {incr index} {
            set inst [spare_cell $set_name $spare_flop flop_$index $slot $x $y]
            [$inst findITerm CLK] connect [spare_clock_target $clock_net($clock) $x $y]
            if {$index < [llength $sampled]} {
                [$inst findITerm D] connect [spare_input_net [lindex $sampled $index]]
            } else {
                [$inst findITerm D] connect $tie_net
            }
            [$inst findITerm SE] connect [spare_enable_net $x $y]
            lappend spare_insts $inst
            incr slot
        }
        $tie_net setDoNotTouch 1
        incr spare_count $slot
        puts [format "spares: set %s at (%.2f, %.2f) on %s, %d cells" $set_name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock $slot]
    }
}
puts "spares: $spare_count cells in all"
global_connect

# Hold the spares in place while the rest is placed again
proc spares_hold {status} {
    foreach inst $::spare_insts {
        $inst setPlacementStatus $status
    }
    foreach inst [$::spare_block getInsts] {
        if {[string match spare_*_tie [$inst getName]]} {
            $inst setPlacementStatus $status
        }
    }
}
