# Metal-only ECO routing

source flow/$::env(BLOCK)/setup.tcl
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
set_thread_count $::env(THREADS)

# Read the changed design from DEF. Reading the database here has crashed the tool.
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the layer range
if {![regexp {^(\w+)-(\w+)$} $eco_layers -> bottom_name top_name]} {
    error "eco: layer range $eco_layers is not of the form M2-M4"
}
set bottom [$tech findLayer $bottom_name]
set top [$tech findLayer $top_name]
if {$bottom eq "NULL" || $top eq "NULL" || [$bottom getRoutingLevel] == 0 || [$top getRoutingLevel] == 0} {
    error "eco: $eco_layers does not name two routing layers"
}
set bottom_level [$bottom getRoutingLevel]
set top_level [$top getRoutingLevel]

# Read the changed nets, which must come without wiring
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in $::env(ECO_DEF)"
    }
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco: changed net $name is special or has wiring already"
    }
    dict set changed $name $net
}
close $handle
if {![dict size $changed]} {
    error "eco: no nets in $::env(ECO_NETS)"
}
puts "eco: [dict size $changed] changed nets to route on $eco_layers"

# Read the tapped nets: existing nets that gain loads keep their wiring, which becomes
# special shapes of their own, and only a stub from the new loads to the nearest via of
# that wiring within the range is routed. The via's metal is made a pin of the net, so
# that the stub ends on a node of the old wiring, which extraction joins; a stub that
# ends in the middle of an old segment reads as an open there. That pin and
# the old pins are let go, in this session alone: an old pin under its own frozen
# wiring has no access point left.
set stubs [dict create]
if {[info exists ::env(ECO_STUBS)]} {
    set handle [open $::env(ECO_STUBS)]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        set name [lindex $line 0]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed $name]} {
            error "eco: tapped net $name is missing, special, unwired or also changed"
        }
        set keep {}
        foreach pin [lrange $line 1 end] {
            if {[string match PIN:* $pin]} {
                set term [$block findBTerm [string range $pin 4 end]]
            } else {
                set term [$block findITerm $pin]
            }
            if {$term eq "NULL" || [$term getNet] ne $net} {
                error "eco: $pin is not a pin of tapped net $name"
            }
            lappend keep $term
        }
        dict set stubs $name $keep
    }
    close $handle
}
puts "eco: [dict size $stubs] tapped nets get a stub"

# Freeze every other net as special wiring. The router moves regular wires of any
# wire type, but it keeps special shapes where they are.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set frozen 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: net [$net getName] has no wiring and is not in $::env(ECO_NETS)"
        }
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net FIXED]
    set stub_box {}
    if {[dict exists $stubs [$net getName]]} {
        set target_x 0
        set target_y 0
        set keep [dict get $stubs [$net getName]]
        foreach term $keep {
            lassign [$term getAvgXY] found term_x term_y
            set target_x [expr {$target_x + $term_x / [llength $keep]}]
            set target_y [expr {$target_y + $term_y / [llength $keep]}]
        }
        set stub_distance -1
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[info exists stub_distance] && [$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set via_x [expr {[$shape xMin] - [$origin xMin]}]
            set via_y [expr {[$shape yMin] - [$origin yMin]}]
            set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $target_x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $target_y)}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                set level [$layer getRoutingLevel]
                if {$level >= $bottom_level && $level <= $top_level && ($stub_distance < 0 || $distance < $stub_distance)} {
                    set stub_distance $distance
                    set stub_box [list $layer [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    if {[dict exists $stubs [$net getName]]} {
        unset stub_distance
        if {![llength $stub_box]} {
            error "eco: tapped net [$net getName] has no wiring within $eco_layers"
        }
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            if {$term ni $keep} {
                $term disconnect
            }
        }
        set anchor [odb::dbBTerm_create $net "eco_stub_[$net getName]"]
        $anchor setIoType INOUT
        set anchor_pin [odb::dbBPin_create $anchor]
        odb::dbBox_create $anchor_pin {*}$stub_box
        $anchor_pin setPlacementStatus FIRM
        dict set changed [$net getName] $net
        continue
    }
    $net setSpecial
    incr frozen
}
puts "eco: $frozen nets frozen as $boxes special shapes"

# Route the changed nets within the range
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -congestion_report_file $build/eco_route_congestion.rpt
set eco_seed [expr {[info exists ::env(ECO_SEED)] ? $::env(ECO_SEED) : 0}]
detailed_route -bottom_routing_layer $bottom_name -top_routing_layer $top_name -or_seed $eco_seed \
    -output_drc $build/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "report: eco router violations $violations"

# Check each changed net for its layers and for one connected piece over all its pins.
# Shapes join where they overlap or touch on one layer, and a via joins its layers.
proc eco_touching {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc eco_root {parents node} {
    while {[dict get $parents $node] != $node} {
        set node [dict get $parents $node]
    }
    return $node
}

set failures {}
set failed [dict create]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend failures "$name is not routed"
        continue
    }

    # List the wire's shapes as pieces, one group for each via
    set pieces {}
    set group 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set x [expr {[$shape xMin] - [$origin xMin]}]
            set y [expr {[$shape yMin] - [$origin yMin]}]
            if {[[$via getTopLayer] getRoutingLevel] > $top_level
                || [[$via getBottomLayer] getRoutingLevel] < $bottom_level - 1} {
                lappend failures "$name has via [$via getName] outside $eco_layers"
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend pieces [list $group [list [$layer getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
            }
        } else {
            set layer [$shape getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < $bottom_level || $level > $top_level} {
                lappend failures "$name has wire on [$layer getName] outside $eco_layers"
            }
            lappend pieces [list $group [list [$layer getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]]
        }
        incr group
    }

    # Add the pins, one group for each
    set pins {}
    foreach term [$net getITerms] {
        set transform [[$term getInst] getTransform]
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend pieces [list $group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
        lappend pins $group [$term getName]
        incr group
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend pieces [list $group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
        lappend pins $group [$term getName]
        incr group
    }

    # Join the groups
    set parents [dict create]
    for {set index 0} {$index < $group} {incr index} {
        dict set parents $index $index
    }
    for {set first 0} {$first < [llength $pieces]} {incr first} {
        lassign [lindex $pieces $first] group_a box_a
        for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
            lassign [lindex $pieces $second] group_b box_b
            if {[eco_touching $box_a $box_b]} {
                dict set parents [eco_root $parents $group_a] [eco_root $parents $group_b]
            }
        }
    }
    set roots {}
    foreach {index pin} $pins {
        lappend roots [eco_root $parents $index]
    }
    if {[llength [lsort -unique $roots]] > 1} {
        lappend failures "$name leaves its pins in [llength [lsort -unique $roots]] pieces"
    }
}
set failures [lsort -unique $failures]
foreach failure $failures {
    dict set failed [lindex $failure 0] 1
}
foreach failure $failures {
    puts "eco: $failure"
}
puts "report: eco nets routed [expr {[dict size $changed] - [dict size $failed]}] of [dict size $changed] within $eco_layers"
# The let-go pins under the tapped nets' frozen wiring count as violations here, so the
# spliced layout is checked whole once its pins are joined again
if {[llength $failures]} {
    error "eco: [llength $failures] net failures"
}

write_def $::env(ECO_ROUTED)
