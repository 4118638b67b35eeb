# lta_top routing

source flow/$::env(BLOCK)/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints func

# Route globally, with a quarter of each layer kept for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "report: global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup on the global routes and route the changes again. Hold waits for the
# extracted wires: the global routes of the long gated clock nets read far slower than
# they route, and hold repaired on them costs thousands of needless buffers.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "report: repaired on global routes, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Route in detail
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# Repair again on extracted wires, where the clock tree's real skew shows
source tools/hooks/route.tcl

# Repair slew and hold at both corners on extracted wires, and route what changed. Slew
# keeps a fifth in hand, since rerouted nets come out longer than their estimate.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "report: routed, setup WNS %.1f ps, hold WNS %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
global_route -start_incremental

# Find the registers on port paths, leaving out the clocks, resets and scan enable
set block_db [ord::get_db_block]
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_en$)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} continue
    set inst [$term getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set port_registers [$inst getName] $inst
    }
}
puts "report: [dict size $port_registers] port registers"

# Hang each late port register of the core clock one buffer higher, or its clock gate where it
# has one. This is done on extracted wires, because the estimate before routing puts the late
# branches near the mean. The touched clock nets lose their wires and are routed again.
set latencies [lmap pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] { get_property $pin arrival_max_rise }]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set late_registers {}
dict for {name inst} $port_registers {
    set lateness [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    if {$lateness > $port_lateness} {
        lappend late_registers [list $inst $lateness]
    }
}
set moved_gates {}
foreach item $late_registers {
    lassign $item inst lateness
    set clock_term [$inst findITerm CLK]
    set driver [[$clock_term getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        if {[lsearch -exact $moved_gates [$driver_inst getName]] >= 0} continue
        lappend moved_gates [$driver_inst getName]
        set clock_term [$driver_inst findITerm CLK]
        set driver [[$clock_term getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
    }
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set upper [[$driver_inst findITerm A] getNet]
    foreach net [list [$clock_term getNet] $upper] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $clock_term disconnect
    $clock_term connect $upper
    puts [format "report: %s hung one buffer higher, its port register was %.1f ps late" [[$clock_term getInst] getName] $lateness]
}

# Repair slew with the scan enable's case value lifted. The case value makes the scan enable
# tree constant, so the repair would pass over it and earlier sizing shrinks its buffers, while
# every net must meet the slew limit in both modes.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "report: hold repaired, setup WNS %.1f ps, hold WNS %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Repair setup again on the extracted wires, since the hold buffers and the moved port
# registers cost setup on the FIFO's head paths. This round keeps the margin that the
# hand-off SDC takes from the output paths, which can't carry the clock credit that the
# router's own timing gives them (specification, Timing budget).
set setup_margin $handoff_margin
source tools/hooks/route.tcl

# Report the worst slew on the scan enable tree, which timing passes over
unset_case_analysis [get_ports scan_en]
set scan_slew 0.0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */SE]]] {
    set scan_slew [expr {max($scan_slew, [get_property $pin slew_max])}]
}
set_case_analysis 0 [get_ports scan_en]
puts [format "report: scan enable tree, worst slew %.1f ps" $scan_slew]
check_placement
save_stage 5_route
