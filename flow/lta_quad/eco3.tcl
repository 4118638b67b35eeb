# lta_quad lock-acquired ECO, by metal only

source flow/lta_quad/setup.tcl
set base $::env(ECO_BASE)
read_db $base/6_final.odb
source flow/common/eco_splice.tcl
source $::env(ECO_CANDIDATES)
set registers [eco_register_table]
set tech [ord::get_db_tech]
set highest_level [[$tech findLayer M4] getRoutingLevel]

# Index the free spares by master, but those whose pins an earlier attempt could not
# reach without a violation
set avoid {}
if {[file exists $build/eco_avoid.txt]} {
    set handle [open $build/eco_avoid.txt]
    set avoid [split [string trim [read $handle]] \n]
    close $handle
    puts "eco: passing over [llength $avoid] spares: $avoid"
}
set spares [dict create]
foreach inst [$eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    if {[$inst getName] in $avoid} continue
    dict lappend spares [[$inst getMaster] getName] $inst
}
dict for {master insts} $spares {
    puts "eco: [llength $insts] spare $master"
}

# Take the free spare of a master nearest to a place
proc take_spare {master location} {
    if {![dict exists $::spares $master] || ![llength [dict get $::spares $master]]} {
        error "eco: no spare $master left"
    }
    set best {}
    set best_distance -1
    foreach inst [dict get $::spares $master] {
        set distance [eco_distance [eco_center $inst] $location]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set pool [dict get $::spares $master]
    dict set ::spares $master [lreplace $pool [lsearch -exact $pool $best] [lsearch -exact $pool $best]]
    lappend ::used_spares $best
    $best setDoNotTouch 0
    return $best
}

# Pick the net that carries a tapped signal at a polarity, nearest to a place
proc tapped_net {target polarity location} {
    set best NULL
    set best_distance -1
    foreach candidate $::eco_candidates($target) {
        lassign $candidate name sign
        if {$sign ne $polarity} continue
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $target is not in the database"
        }
        set driver [$net getFirstOutput]
        set place [expr {$driver eq "NULL" ? $location : [eco_center [$driver getInst]]}]
        set distance [eco_distance $place $location]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net carries $target at polarity $polarity"
    }
    puts "eco: $target ($polarity) taken from net [$best getName]"
    return $best
}

# Record what each connection does to the routing. A net that loses a pin is routed
# again whole; one that only gains pins keeps its wiring and gets a stub.
set used_spares {}
set new_nets {}
set opened_nets {}
set gained [dict create]
proc join_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        if {[lsearch -exact $::opened_nets $old] < 0} {
            lappend ::opened_nets $old
        }
        $old setDoNotTouch 0
        $term disconnect
    }
    $term connect $net
    if {[lsearch -exact $::new_nets $net] < 0} {
        dict lappend ::gained $net $term
    }
}
proc new_net {name} {
    set net [odb::dbNet_create $::eco_block $name]
    lappend ::new_nets $net
    return $net
}
proc drive {inst pin name} {
    set net [new_net $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# Status read select, shared by the four read-data bits, and held low in reset like the
# read-data register itself
set read_flops {}
foreach lane {0 1 2 3} {
    lappend read_flops [eco_register $registers "u_reg_slice.rs_rdata\[[expr {24 + $lane}]\]"]
}
set x 0
set y 0
foreach flop $read_flops {
    lassign [eco_center $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set slice_centre [list [expr {$x / 4}] [expr {$y / 4}]]
set select_gate [take_spare NOR2x1_ASAP7_75t_R $slice_centre]
join_pin $select_gate A [tapped_net status_read_request - $slice_centre]
join_pin $select_gate B [tapped_net history_ready + $slice_centre]
set select_reset_gate [take_spare AND2x2_ASAP7_75t_R $slice_centre]
join_pin $select_reset_gate A [drive $select_gate Y eco3_status_read_request]
join_pin $select_reset_gate B [tapped_net reset + $slice_centre]
set status_read [drive $select_reset_gate Y eco3_status_read]

# Each lane's sticky bit, its clear data, and its read-data term
foreach lane {0 1 2 3} {
    set bit [expr {24 + $lane}]
    set read_flop [lindex $read_flops $lane]
    set place [eco_center $read_flop]
    set sticky [take_spare SDFHx1_ASAP7_75t_R $place]
    set clear_data [take_spare SDFHx1_ASAP7_75t_R $place]
    puts "eco: lane $lane lock acquired in [$sticky getName], clear data in [$clear_data getName]"

    # Sample the write data bit through two delay buffers, a buffer and an AND with both
    # inputs joined, which hold the port's minimum budget against the spare flop's late
    # leaf at the fast corner
    set port_net [[$eco_block findBTerm "rs_wdata\[$bit\]"] getNet]
    set first [take_spare HB1xp67_ASAP7_75t_R $place]
    set second [take_spare HB1xp67_ASAP7_75t_R $place]
    set third [take_spare BUFx2_ASAP7_75t_R $place]
    set fourth [take_spare AND2x2_ASAP7_75t_R $place]
    join_pin $first A $port_net
    join_pin $second A [drive $first Y "eco3_write_data_$lane"]
    join_pin $third A [drive $second Y "eco3_write_data_delayed_$lane"]
    set held [drive $third Y "eco3_write_data_held_$lane"]
    join_pin $fourth A $held
    join_pin $fourth B $held
    join_pin $clear_data D [drive $fourth Y "eco3_write_data_sampled_$lane"]

    # Set on the event register's lock change to locked
    set changed [eco_register $registers "g_lane\[$lane\].u_lane.event_data\[22\]"]
    set locked [eco_register $registers "g_lane\[$lane\].u_lane.event_data\[21\]"]
    set set_gate [take_spare NOR2x1_ASAP7_75t_R $place]
    join_pin $set_gate A [[$changed findITerm QN] getNet]
    join_pin $set_gate B [[$locked findITerm QN] getNet]
    set set_net [drive $set_gate Y "eco3_set_$lane"]

    # Keep unless cleared by a status write of one, then reset
    set keep_gate [take_spare OR2x2_ASAP7_75t_R $place]
    join_pin $keep_gate A [tapped_net status_write - $place]
    join_pin $keep_gate B [[$clear_data findITerm QN] getNet]
    set keep_net [drive $keep_gate Y "eco3_keep_$lane"]
    set true_gate [take_spare INVx1_ASAP7_75t_R $place]
    join_pin $true_gate A [[$sticky findITerm QN] getNet]
    set acquired [drive $true_gate Y "eco3_acquired_$lane"]
    set next_gate [take_spare AO21x1_ASAP7_75t_R $place]
    join_pin $next_gate A1 $acquired
    join_pin $next_gate A2 $keep_net
    join_pin $next_gate B $set_net
    set reset_gate [take_spare AND2x2_ASAP7_75t_R $place]
    join_pin $reset_gate A [drive $next_gate Y "eco3_next_$lane"]
    join_pin $reset_gate B [tapped_net reset + $place]
    join_pin $sticky D [drive $reset_gate Y "eco3_sticky_$lane"]

    # Read the bit in STATUS
    set read_gate [take_spare AO21x1_ASAP7_75t_R $place]
    set old_data [[$read_flop findITerm D] getNet]
    join_pin $read_gate A1 $acquired
    join_pin $read_gate A2 $status_read
    join_pin $read_gate B $old_data
    join_pin $read_flop D [drive $read_gate Y "eco3_read_data_$lane"]
}
puts "eco: [llength $used_spares] spares used"

# Sort the nets for routing. Every net routed whole must have had no wiring above M4.
proc wire_levels {net} {
    set levels {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $levels
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
            lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
    }
    return [lsort -unique -integer $levels]
}

set routed {}
set stubs {}
foreach net [concat $new_nets $opened_nets] {
    if {[lsearch -exact $routed $net] >= 0} continue
    set levels [wire_levels $net]
    if {[llength $levels] && [lindex $levels end] > $highest_level} {
        error "eco: net [$net getName] loses a pin but has wiring above M4"
    }
    lappend routed $net
}
dict for {net terms} $gained {
    if {[lsearch -exact $routed $net] >= 0} continue
    if {[$net getWire] eq "NULL"} {
        lappend routed $net
        continue
    }

    set pins {}
    foreach term $terms {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    lappend stubs [list [$net getName] {*}$pins]
}

# Open the nets that are routed whole
foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set handle [open $build/eco_nets.txt w]
foreach net $routed {
    puts $handle [$net getName]
}
close $handle
set handle [open $build/eco_stubs.txt w]
foreach stub $stubs {
    puts $handle $stub
}
close $handle
puts "report: eco [llength $used_spares] spares rewired, [llength $routed] nets routed whole, [llength $stubs] nets tapped by a stub"

write_def $build/eco_edit.def
