# Register crossing repair on the routed top

# The top's layout is built from release 1.4's RTL. This ECO gives its register crossing
# the repaired RTL's behaviour: a request that a core reset meets before reg_ack is held
# and served again after the reset. The splice module brings the core reset's flag
# synchronizer, core_down_q, hold_q, busy_q and the busy flag's synchronizer with their
# gates. The request register takes the held request, and the acknowledge logic the
# repaired running term in place of the core reset's synchronized level, which now only
# releases the hold. It needs eco_splice.tcl, and leaves its touched nets for the spares'
# routing.
set crossing_netlist [file join [file dirname $build] crossing_repair 1_synth.v]
set crossing_module [eco_read_module $crossing_netlist lta_crossing_repair_splice]
set crossing_registers [eco_register_table]
set request_register [eco_register $crossing_registers u_crossing.request_q]
set ack_register [eco_register $crossing_registers u_crossing.ack_q]
set request_sync_register [eco_register $crossing_registers u_crossing.u_request_sync.sync]
set served_register [eco_register $crossing_registers u_crossing.served_flag]
set running_sync [eco_register $crossing_registers u_crossing.u_core_running_sync.sync]
set reg_reset_register [eco_register $crossing_registers u_reg_reset.out_n]
set crossing_centre [eco_center $request_register]

# Take the request's next value off its flop
set request_input [$request_register findITerm D]
set request_next [$request_input getNet]

# Sort the running level's loads, through the buffers that repair put in: its scan
# successor stays, the acknowledge logic moves
set running_net [[$running_sync findITerm QN] getNet]
set running_loads {}
set running_buffers {}
set running_queue [list $running_net]
while {[llength $running_queue]} {
    set running_queue [lassign $running_queue net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "SI"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend running_buffers $inst
            lappend running_queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^INV} $master]} {
            error "eco: the running level reaches [$inst getName] ($master), which the crossing ECO does not follow"
        } else {
            lappend running_loads $term
        }
    }
}
if {![llength $running_loads]} {
    error "eco: the running level of the crossing has no functional load"
}

# Find the reset pin's copy nearest the crossing
set pin_net NULL
set pin_distance -1
foreach copy [eco_copies [[$eco_block findBTerm rst_core_n] getNet] 1] {
    lassign $copy net level place
    if {!$level} continue
    set distance [eco_distance $place $crossing_centre]
    if {$pin_distance < 0 || $distance < $pin_distance} {
        set pin_net $net
        set pin_distance $distance
    }
}

# Splice the repair with its outputs on new nets
set held_net [odb::dbNet_create $eco_block "u_crossing.eco_request_held"]
set blocked_net [odb::dbNet_create $eco_block "u_crossing.eco_ack_blocked_n"]
set crossing_bindings [dict create \
    clk_reg clock \
    clk_core clock \
    core_reset_pin_n $pin_net \
    reg_reset_n [eco_register_signal $reg_reset_register 1 $crossing_centre u_crossing.eco_reg_reset_] \
    request_next $request_next \
    ack_n [eco_register_signal $ack_register 0 $crossing_centre u_crossing.eco_ack_] \
    request_sync_n [eco_register_signal $request_sync_register 0 $crossing_centre u_crossing.eco_request_sync_] \
    served_flag_n [eco_register_signal $served_register 0 $crossing_centre u_crossing.eco_served_] \
    core_running_n $running_net \
    request_held_next $held_net \
    ack_blocked_n $blocked_net]
set crossing_clock_terms [eco_splice $crossing_module $crossing_bindings u_crossing.eco_ u_crossing.]

# Reconnect the request and the acknowledge logic, and take out the buffers left idle
eco_connect $request_input $held_net
foreach term $running_loads {
    eco_connect $term $blocked_net
}
set idle_buffers {}
foreach inst $running_buffers {
    set loads 0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        lappend idle_buffers $inst
    }
}
eco_remove $idle_buffers

# Name the new flops as the repaired RTL's synthesis names them
set synth_names [dict create]
set handle [open $build/1_synth.v]
foreach {- name} [regexp -all -inline {\\(u_crossing\.\S+?\$\S+)\s} [read $handle]] {
    dict set synth_names [regsub {\$.*$} $name {}] $name
}
close $handle
foreach inst $eco_new_insts {
    if {![eco_is_flop $inst]} continue
    set name [eco_plain [$inst getName]]
    set register [regsub {\$.*$} $name {}]
    if {![dict exists $synth_names $register]} {
        error "eco: the repaired RTL's netlist has no register $register"
    }
    set wanted [dict get $synth_names $register]
    if {$wanted ne $name} {
        $inst rename [eco_escape $wanted]
        puts "eco: $name renamed $wanted"
    }
}

# Place the new cells at the crossing: the busy flag and the gates of its cone beside the
# core side's acknowledge flag, every other cell beside the request register. The anchor
# of eco_place would pull the reset flag's flops to the reset pin's buffer instead.
foreach inst $eco_new_insts {
    if {[string match *busy_q* [$inst getName]]} {
        set busy_register $inst
    }
}
set core_side [list $busy_register]
set frontier [list [[$busy_register findITerm D] getNet]]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[lsearch -exact $eco_new_insts $inst] < 0 || [lsearch -exact $core_side $inst] >= 0} continue
        lappend core_side $inst
        foreach other [eco_signal_terms $inst] {
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
                lappend frontier [$other getNet]
            }
        }
    }
}
set core_centre [eco_center $served_register]

# Where the core side of the crossing lies far from its register side, move the gate that
# carries the busy flag's output beside it as well, and give it the drive for the long
# wire to the synchronizer. Left at the register side, the flop's own output drove that
# wire and the scan input behind it, 385 ps of slew in the power-recovered top.
if {[eco_distance $core_centre $crossing_centre] > [ord::microns_to_dbu 30]} {
    foreach term [[[$busy_register findITerm QN] getNet] getITerms] {
        set inst [$term getInst]
        if {[lsearch -exact $eco_new_insts $inst] < 0 || [lsearch -exact $core_side $inst] >= 0} continue
        if {[regexp {^INVx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
            $inst swapMaster [$eco_db findMaster INVx4_ASAP7_75t_$vt]
            lappend core_side $inst
            puts "eco: [eco_plain [$inst getName]] moves to the core side as INVx4_ASAP7_75t_$vt"
        }
    }
}
foreach inst $eco_new_insts {
    set point [expr {[lsearch -exact $core_side $inst] >= 0 ? $core_centre : $crossing_centre}]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$eco_block getInsts] {
    if {[lsearch -exact $eco_new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $eco_new_insts {
    puts "eco: placed [eco_plain [$inst getName]] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}

# Clock each new flop from the nearest free-running leaf of its clock, and a scan flop from
# a leaf that already clocks a scan flop, so that it can join that leaf's chain
proc crossing_join_clock {term port} {
    set scan [expr {[[$term getInst] findITerm SI] ne "NULL"}]
    set location [eco_center [$term getInst]]
    set best NULL
    set best_distance -1
    foreach leaf [eco_clock_leaves $port] {
        if {$scan} {
            set scan_loads 0
            foreach load [$leaf getITerms] {
                if {[[$load getInst] findITerm SI] ne "NULL" && [lsearch -exact $::eco_new_insts [$load getInst]] < 0} {
                    incr scan_loads
                }
            }
            if {!$scan_loads} continue
        }
        set distance [eco_distance [eco_center [[$leaf getFirstOutput] getInst]] $location]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no leaf of $port for [[$term getInst] getName]"
    }
    $term connect $best
    eco_touch $best
    puts "eco: [eco_plain [[$term getInst] getName]] clocked by [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}
foreach term $crossing_clock_terms {
    crossing_join_clock $term [expr {[string match *busy_q* [[$term getInst] getName]] ? "clk_core" : "clk_reg"}]
}

# Join the scan enable and the chains
eco_join_scan_enable scan_en
eco_stitch $build/scan_chains_placed.txt $build/scan_chains_crossing.txt
puts "report: crossing repaired, [llength $eco_new_insts] cells added"
set eco_new_insts {}
