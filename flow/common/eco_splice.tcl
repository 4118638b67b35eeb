# Functional ECO on a routed database

set eco_db [ord::get_db]
set eco_block [ord::get_db_block]
set eco_new_insts {}
set eco_touched_nets {}
set eco_removed {}

proc eco_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_plain {name} {
    return [string map {\\ {}} $name]
}

proc eco_is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc eco_is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
}

proc eco_signal_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend terms $term
    }
    return $terms
}

proc eco_connect {term net} {
    eco_touch [$term getNet]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    eco_touch $net
}

# Index the registers by RTL name
proc eco_register_table {} {
    set table [dict create]
    foreach inst [$::eco_block getInsts] {
        if {![eco_is_flop $inst]} continue
        set name [eco_plain [$inst getName]]
        regsub {\$.*$} $name {} name
        dict set table $name $inst
    }
    return $table
}

proc eco_register {table name} {
    if {![dict exists $table $name]} {
        error "eco: no register $name in the database"
    }
    return [dict get $table $name]
}

# List the copies of a signal through buffers and inverters, each as its net, polarity
# (1 for the true value) and driver centre
proc eco_copies {source_net polarity {passed_over {}}} {
    set copies {}
    set queue [list [list $source_net $polarity]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        set driver [$net getFirstOutput]
        set location [expr {$driver eq "NULL" ? {0 0} : [eco_center [$driver getInst]]}]
        lappend copies [list $net $level $location]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[lsearch -exact $passed_over [$term getInst]] >= 0} continue
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [eco_signal_terms [$term getInst]] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$flip ? !$level : $level}]]
                }
            }
        }
    }
    return $copies
}

# Find the nearest copy of a register of one polarity. The scan flops have only an
# inverting output.
proc eco_register_net {register polarity location {passed_over {}}} {
    set output [$register findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "eco: register [$register getName] drives no net"
    }
    set best NULL
    set best_distance -1
    foreach copy [eco_copies $net 0 $passed_over] {
        lassign $copy candidate level place
        if {$level != $polarity} continue
        set distance [eco_distance $place $location]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Find or make a register's signal near a place. An inverter is added where no copy of
# that polarity exists.
proc eco_register_signal {register polarity location prefix {passed_over {}}} {
    set net [eco_register_net $register $polarity $location $passed_over]
    if {$net ne "NULL"} {
        return $net
    }
    set source [eco_register_net $register [expr {!$polarity}] $location $passed_over]
    set inverter [odb::dbInst_create $::eco_block [$::eco_db findMaster INVx1_ASAP7_75t_R] [eco_escape "${prefix}inverter"]]
    set net [odb::dbNet_create $::eco_block [eco_escape "${prefix}inverted"]]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $net
    eco_touch $source
    eco_touch $net
    lappend ::eco_new_insts $inverter
    puts "eco: inverter [eco_plain [$inverter getName]] added for [eco_plain [$register getName]]"
    return $net
}

# List the registers behind a net
proc eco_cone_registers {net {depth 8}} {
    set found {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
        return $found
    }
    set cell [$driver getInst]
    if {[eco_is_flop $cell]} {
        set name [eco_plain [$cell getName]]
        regsub {\$.*$} $name {} name
        return [list $name]
    }
    foreach term [eco_signal_terms $cell] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            foreach name [eco_cone_registers [$term getNet] [expr {$depth - 1}]] {
                if {$name ni $found} {
                    lappend found $name
                }
            }
        }
    }
    return [lsort $found]
}

# Read one module of a gate netlist
proc eco_read_module {file module} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    set pattern "(^|\\n)\\s*module\\s+[string map {$ \\$} $module]\\s*\\("
    if {![regexp -indices $pattern $text match]} {
        error "eco: no module $module in $file"
    }
    set start [lindex $match 1]
    set end [string first endmodule $text $start]
    set body [string range $text $start [expr {$end - 1}]]

    set ports {}
    set cells {}
    set assigns {}
    foreach statement [lrange [split $body ";"] 1 end] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|inout|wire) (\[(\d+):(\d+)\] )?(.*)$} $statement -> kind - msb lsb names]} {
            if {$kind eq "wire"} continue
            foreach name [split $names ,] {
                set name [string trim $name]
                if {$msb eq ""} {
                    lappend ports [list $name $kind]
                } else {
                    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                        lappend ports [list "$name\[$bit\]" $kind]
                    }
                }
            }
        } elseif {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
            lappend assigns [list $left $right]
        } elseif {[regexp {^(\S+) (\\\S+|\S+) \((.*)\)$} $statement -> master name pins]} {
            set connections {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
                if {[string match "*\{*" $net]} {
                    error "eco: concatenation on $name/$pin in $module is not supported"
                }
                lappend connections $pin [string trimleft $net \\]
            }
            lappend cells [list $master [string trimleft $name \\] $connections]
        } else {
            error "eco: can't read '$statement' in $module"
        }
    }
    puts "eco: module $module has [llength $ports] port bits, [llength $cells] cells, [llength $assigns] assigns"
    return [list $ports $cells $assigns]
}

# Build a module's cells in the block. Port bits bound to "clock" are left open and
# returned, to be joined to a leaf once the cells are placed, and flops become the scan
# flop of their size and Vt. Flops with an asynchronous clear have no scan twin and stay
# as they are, as do the first stages of synchronizers.
proc eco_splice {module_data bindings prefix {flop_prefix ""}} {
    if {$flop_prefix eq ""} {
        set flop_prefix $prefix
    }
    lassign $module_data ports cells assigns
    foreach port $ports {
        lassign $port name kind
        if {![dict exists $bindings $name]} {
            error "eco: port $name is not bound"
        }
    }

    # Join the nets of assigns
    set alias [dict create]
    foreach assign $assigns {
        lassign $assign left right
        if {[dict exists $bindings $left] && [dict exists $bindings $right]} {
            error "eco: assign $left = $right joins two bound nets"
        }
        if {[dict exists $bindings $left]} {
            dict set alias $right $left
        } else {
            dict set alias $left $right
        }
    }

    set nets [dict create]
    set clock_terms {}
    set made {}
    foreach cell $cells {
        lassign $cell master_name name connections
        set inst_name [eco_escape "$prefix$name"]
        if {[regexp {^DFF} $master_name]} {
            set inst_name [eco_escape "$flop_prefix$name"]
        }
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt] && ![regexp {\.meta\$} $name]} {
            set master_name SDFHx${size}_ASAP7_75t_$vt
        }
        set master [$::eco_db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        if {[$::eco_block findInst $inst_name] ne "NULL"} {
            error "eco: an instance $inst_name exists already"
        }
        set inst [odb::dbInst_create $::eco_block $master $inst_name]
        lappend made $inst
        foreach {pin expression} $connections {
            while {[dict exists $alias $expression]} {
                set expression [dict get $alias $expression]
            }
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            if {[dict exists $bindings $expression]} {
                set net [dict get $bindings $expression]
                if {$net eq "clock"} {
                    lappend clock_terms $term
                    continue
                }
            } elseif {[regexp {^1'b[01]$} $expression]} {
                error "eco: constant on $name/$pin; the synthesis gives tie cells"
            } elseif {[dict exists $nets $expression]} {
                set net [dict get $nets $expression]
            } else {
                set net [odb::dbNet_create $::eco_block [eco_escape "$prefix$expression"]]
                dict set nets $expression $net
            }
            $term connect $net
            eco_touch $net
        }
    }
    set ::eco_new_insts [concat $::eco_new_insts $made]
    puts "eco: spliced [llength $made] cells and [dict size $nets] nets under $prefix"
    return $clock_terms
}

# Remove cells and sweep what then drives nothing
proc eco_remove {insts} {
    set removed 0
    while {[llength $insts]} {
        set insts [lassign $insts inst]
        if {[lsearch -exact $::eco_new_insts $inst] >= 0} continue
        set inputs {}
        foreach term [eco_signal_terms $inst] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            eco_touch $net
            if {[$term isInputSignal]} {
                lappend inputs $net
            }
        }
        puts "eco: remove [eco_plain [$inst getName]] ([[$inst getMaster] getName])"
        lappend ::eco_removed [eco_plain [$inst getName]]
        odb::dbInst_destroy $inst
        incr removed

        # Sweep a driver whose outputs now have no loads
        foreach net $inputs {
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$net getBTerms]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[eco_is_flop $cell] || [[$cell getMaster] isBlock]} continue
            set used 0
            foreach term [eco_signal_terms $cell] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && $term ne $driver} {
                    set used 1
                }
            }
            if {!$used} {
                lappend insts $cell
            }
        }
    }
    foreach net $::eco_touched_nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            set index [lsearch -exact $::eco_touched_nets $net]
            set ::eco_touched_nets [lreplace $::eco_touched_nets $index $index]
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Find a new cell's first place among its old drivers and loads
proc eco_anchor {inst} {
    set points {}
    foreach term [eco_signal_terms $inst] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[$term isInputSignal] && ![$other isOutputSignal]} continue
            if {[$term isOutputSignal] && ![$other isInputSignal]} continue
            if {[$cell getPlacementStatus] eq "NONE"} continue
            lappend points [eco_center $cell]
        }
    }
    if {![llength $points]} {
        return {}
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place the new cells. Fill is taken out in a window around each, and every other cell is
# locked, so that only the new cells move.
proc eco_place {{window_um 3.0}} {
    set pending $::eco_new_insts
    for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
        set left {}
        foreach inst $pending {
            set point [eco_anchor $inst]
            if {![llength $point]} {
                lappend left $inst
                continue
            }
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} {
        error "eco: no place found for [llength $pending] new cells"
    }

    set window [ord::microns_to_dbu $window_um]
    set cleared 0
    foreach inst $::eco_new_insts {
        lassign [$inst getLocation] x y
        foreach fill [$::eco_block getInsts] {
            if {![eco_is_fill $fill]} continue
            set box [$fill getBBox]
            if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
            if {[$box yMax] < $y - $window / 3 || [$box yMin] > $y + $window / 3} continue
            odb::dbInst_destroy $fill
            incr cleared
        }
    }
    puts "eco: $cleared fill cells taken out around [llength $::eco_new_insts] new cells"

    set locked {}
    foreach inst [$::eco_block getInsts] {
        if {[lsearch -exact $::eco_new_insts $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $::eco_new_insts {
        puts "eco: placed [eco_plain [$inst getName]] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
    }
}

# Find the free-running leaves of a clock. Leaves behind a clock gate are passed over.
proc eco_clock_leaves {port} {
    set leaves {}
    set root [[$::eco_block findBTerm $port] getNet]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            if {[eco_is_flop $cell]} {
                incr flops
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach output [eco_signal_terms $cell] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Clock the new flops from the nearest leaf
proc eco_join_clock {clock_terms port} {
    set leaves [eco_clock_leaves $port]
    puts "eco: [llength $leaves] free-running leaves of $port"
    foreach term $clock_terms {
        set location [eco_center [$term getInst]]
        set best NULL
        set best_distance -1
        foreach leaf $leaves {
            set distance [eco_distance [eco_center [[$leaf getFirstOutput] getInst]] $location]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $term connect $best
        eco_touch $best
        puts "eco: [eco_plain [[$term getInst] getName]] clocked by [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
    }
}

# Join the new flops to the nearest scan enable
proc eco_join_scan_enable {port} {
    set root [[$::eco_block findBTerm $port] getNet]
    set copies [eco_copies $root 1]
    foreach inst $::eco_new_insts {
        set term [$inst findITerm SE]
        if {$term eq "NULL"} continue
        set location [eco_center $inst]
        set best NULL
        set best_distance -1
        foreach copy $copies {
            lassign $copy net level place
            if {!$level} continue
            set distance [eco_distance $place $location]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $best setDoNotTouch 0
        $term connect $best
        eco_touch $best
    }
}

# Stitch the new flops into the chains. Each goes just ahead of the nearest flop on its
# own leaf, and inverts its chain once more.
proc eco_stitch {chain_in chain_out} {
    set handle [open $chain_in]
    set header {}
    set chains {}
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line]} {
            lappend header $line
        } elseif {[regexp {^chain (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock input output length]} {
            lappend chains [list $index $clock $input $output {}]
        } elseif {[string trim $line] ne ""} {
            lset chains end 4 [concat [lindex $chains end 4] [list [string trim $line]]]
        }
    }
    close $handle

    foreach inst $::eco_new_insts {
        if {[$inst findITerm SI] eq "NULL"} continue
        set leaf [[$inst findITerm CLK] getNet]
        set location [eco_center $inst]
        set best NULL
        set best_distance -1
        foreach term [$leaf getITerms] {
            set flop [$term getInst]
            if {$flop eq $inst || [lsearch -exact $::eco_new_insts $flop] >= 0} continue
            if {[$flop findITerm SI] eq "NULL"} continue
            set distance [eco_distance [eco_center $flop] $location]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "eco: no scan flop on the leaf of [$inst getName]"
        }

        # Take the follower's scan input and feed the follower
        set follower [$best findITerm SI]
        set input [$follower getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $::eco_block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $output
        }
        eco_connect [$inst findITerm SI] $input
        eco_connect $follower $output

        set follower_name [eco_plain [$best getName]]
        set found 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set members [lindex $chains $index 4]
            set position [lsearch -exact $members $follower_name]
            if {$position >= 0} {
                lset chains $index 4 [linsert $members $position [eco_plain [$inst getName]]]
                set found 1
                puts "scan: [eco_plain [$inst getName]] joins chain [lindex $chains $index 0] ahead of $follower_name"
            }
        }
        if {!$found} {
            error "eco: $follower_name is in no chain of $chain_in"
        }
    }

    set handle [open $chain_out w]
    foreach line $header {
        puts $handle $line
    }
    foreach chain $chains {
        lassign $chain index clock input output members
        puts $handle "chain $index $clock $input $output [llength $members]"
        foreach member $members {
            puts $handle "  $member"
        }
    }
    close $handle
}

# Route the touched nets again. Their old wires go, and the detailed router also mends
# what the new cells disturb.
proc eco_route {drc_report} {
    set destroyed 0
    foreach net $::eco_touched_nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed of [llength $::eco_touched_nets] touched nets taken out"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# Snapshot the cells without fill
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        if {[eco_is_fill $inst]} continue
        dict set cells [eco_plain [$inst getName]] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Count the change against the start, and hold cells added or moved to the limit
proc eco_count {before limit report} {
    set after [eco_snapshot]
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name value} $after {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before $name] master location
        if {$master ne [lindex $value 0]} {
            lappend resized $name
        }
        if {$location ne [lindex $value 1]} {
            lappend moved $name
        }
    }
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
        }
    }
    set handle [open $report w]
    foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
        puts $handle "$kind [llength $names]"
        foreach name $names {
            puts $handle "  $name"
        }
    }
    close $handle
    puts "report: eco cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
    if {[llength $added] + [llength $moved] > $limit} {
        error "eco: [expr {[llength $added] + [llength $moved]}] cells added or moved, over the limit of $limit"
    }
}
