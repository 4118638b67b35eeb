# lta_quad premature request ECO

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

set splice [eco_read_module $netlist lta_premature_splice]

# Find the read data flops of STATUS bits 19:16
set read_flops {}
set x 0
set y 0
foreach lane {0 1 2 3} {
    set flop [eco_register $registers "u_reg_slice.rs_rdata\[[expr {16 + $lane}]\]"]
    lappend read_flops $flop
    lassign [eco_center $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
}
set slice_centre [list [expr {$x / 4}] [expr {$y / 4}]]

# Bind each register port to the nearest complement
proc bind_register {port name location} {
    set register [eco_register $::registers $name]
    dict set ::bindings $port [eco_register_signal $register 0 $location "eco2_[regsub -all {\W} $port _]_"]
    puts "eco: $port reads [eco_plain [$register getName]] on net [[dict get $::bindings $port] getName]"
}

set bindings [dict create clk_core clock]
bind_register reset reset_n $slice_centre
bind_register request_n u_reg_slice.request $slice_centre
bind_register write_n u_reg_slice.write $slice_centre
bind_register history_waiting_n u_reg_slice.history_waiting $slice_centre
bind_register history_done_n g_lane\[0\].u_lane.u_history.read_done $slice_centre
for {set bit 0} {$bit < 12} {incr bit} {
    bind_register "address_n\[$bit\]" "u_reg_slice.address\[$bit\]" $slice_centre
}
foreach lane {0 1 2 3} {
    set direction "g_pair\[[expr {$lane - $lane % 2}]\].u_pair.g_direction\[[expr {$lane % 2}]\]"
    set lane_centre [eco_center [eco_register $registers "$direction.acknowledged"]]
    bind_register "acknowledged_n\[$lane\]" "$direction.acknowledged" $lane_centre
    bind_register "clear_data_n\[$lane\]" "u_reg_slice.write_data\[[expr {16 + $lane}]\]" $slice_centre
    for {set bit 0} {$bit < 5} {incr bit} {
        set index [expr {5 * $lane + $bit}]
        bind_register "requests_n\[$index\]" "g_lane\[$lane\].u_lane.u_decoder.control\[$bit\]" $lane_centre
        bind_register "previous_requests_n\[$index\]" "$direction.previous_request\[$bit\]" $lane_centre
    }
}

# Insert the flags ahead of the read data flops
foreach lane {0 1 2 3} flop $read_flops {
    set data [$flop findITerm D]
    set old [$data getNet]
    set new [odb::dbNet_create $eco_block "eco2_read_data_$lane"]
    eco_connect $data $new
    dict set bindings "base_read_data\[$lane\]" $old
    dict set bindings "read_data\[$lane\]" $new
    puts "eco: read data bit [expr {16 + $lane}] now passes the flags, from net [$old getName]"
}

# Splice the flags in, with the register slice's flop names
set clock_terms [eco_splice $splice $bindings eco2_ u_reg_slice.]

# Place and hook up the new flops
eco_place
eco_join_clock $clock_terms clk_core
eco_join_scan_enable scan_en
eco_stitch $base/scan_chains.txt $build/scan_chains.txt

# Route and fill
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
