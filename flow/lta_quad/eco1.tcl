# lta_quad lock rule ECO

source flow/lta_quad/setup.tcl
set base $::env(ECO_BASE)
set netlist $::env(ECO_NETLIST)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints func
source flow/common/eco_splice.tcl
set before [eco_snapshot]
set registers [eco_register_table]

# Open the routes for incremental change
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Read the revised rule's module
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp {\n\s*(\S+)\s+\\g_lane\[0\]\.u_lane\.u_lock\.u_rule\s+\(} $text -> rule_module]} {
    error "eco: no instance g_lane\[0\].u_lane.u_lock.u_rule in $netlist"
}
set rule [eco_read_module $netlist $rule_module]

foreach lane {0 1 2 3} {
    set path "g_lane\[$lane\].u_lane.u_lock"
    set prefix "$path.u_rule/"

    # Find the rule's cells in the layout
    set cells {}
    foreach inst [$eco_block getInsts] {
        if {[string first $prefix [eco_plain [$inst getName]]] == 0} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "eco: no cells of $prefix in the base database"
    }
    set x 0
    set y 0
    foreach inst $cells {
        lassign [eco_center $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set centre [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
    puts "eco: lane $lane rule has [llength $cells] cells: [lmap inst $cells {eco_plain [$inst getName]}]"

    # Sort the rule's outputs by the registers behind them. Layout repair may have shared
    # an inner inverter with outside logic, and such a copy of one register stays.
    set outputs [dict create]
    set dead {}
    foreach inst $cells {
        set loaded 0
        foreach term [eco_signal_terms $inst] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            set outside 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loaded
                if {[lsearch -exact $cells [$load getInst]] < 0} {
                    set outside 1
                }
            }
            if {!$outside} continue
            set cone [eco_cone_registers $net]
            if {$cone eq [list "$path.marker_count\[0\]" "$path.marker_count\[1\]"]} {
                dict set outputs last_marker $net
            } elseif {$cone eq [list "$path.miss_count\[0\]" "$path.miss_count\[1\]"]} {
                dict set outputs last_miss $net
            } elseif {[llength $cone] == 1} {
                puts "eco: lane $lane keeps [eco_plain [$inst getName]], which outside logic reads as a copy of $cone"
            } else {
                error "eco: lane $lane rule output [$net getName] depends on $cone"
            }
        }
        if {!$loaded} {
            lappend dead $inst
        }
    }
    foreach port {last_marker last_miss} {
        if {![dict exists $outputs $port]} {
            error "eco: lane $lane rule has no output $port"
        }
        puts "eco: lane $lane $port is net [[dict get $outputs $port] getName]"
    }

    # Bind the new rule, never through the cells that go
    set old_drivers [concat $dead [lmap port {last_marker last_miss} {[[dict get $outputs $port] getFirstOutput] getInst}]]
    set bindings $outputs
    foreach count {marker_count miss_count} {
        foreach bit {0 1} {
            set register [eco_register $registers "$path.$count\[$bit\]"]
            dict set bindings "$count\[$bit\]" [eco_register_signal $register 1 $centre "${prefix}eco_${count}_${bit}_" $old_drivers]
        }
    }

    # Swap the rule's drivers
    foreach port {last_marker last_miss} {
        set term [[dict get $outputs $port] getFirstOutput]
        eco_touch [$term getNet]
        $term disconnect
    }
    eco_splice $rule $bindings "${prefix}eco_"
    eco_remove $old_drivers
}

# Place, route and fill
eco_place
eco_route $build/6_final_drc.rpt
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# Count the change and save
eco_count $before 400 $build/eco_cells.txt
file copy -force $base/scan_chains.txt $build/scan_chains.txt
save_stage 6_final
write_verilog $build/6_final.v

# Time on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -corner slow > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/6_final_hold.rpt
foreach corner {slow fast} {
    puts [format "report: eco final at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
