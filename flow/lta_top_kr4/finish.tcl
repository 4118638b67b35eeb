# lta_top_kr4 finish

source flow/$::env(BLOCK)/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func

# Add the spare sets to the routed top, in the spine west of the SRAMs, each on the
# emptiest spot near its band's centre, as on lta_top. Their flops hang on the nearest
# free-running leaf and join a chain ahead of a flop on that leaf, and only the nets
# that they touch are routed again.
source flow/common/eco_splice.tcl
set block_db [ord::get_db_block]
set quad_master [[ord::get_db] findMaster lta_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set quad_east [expr {[ord::dbu_to_microns [lindex [[$block_db findInst u_quad0] getLocation] 0]] + $quad_width}]
set spine_west [expr {$quad_east + $channel}]
set spine_east [expr {$spine_west + $spine - [ord::dbu_to_microns [$ram_master getWidth]] - 2 * $macro_halo}]
set die_height [ord::dbu_to_microns [[$block_db getDieArea] yMax]]
set spare_region [list [expr {$spine_west + 2}] [expr {$channel + 4}] [expr {$spine_east - 2}] [expr {$die_height - $channel - 4}]]
set spare_keepout {0 0}
set spare_leaves [eco_clock_leaves clk_core]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Repair the register crossing, whose cells join the spares' routing
source flow/common/crossing_eco.tcl

# Add the spares
source flow/common/spares.tcl
set eco_new_insts [lsearch -all -inline -glob [lmap inst $spare_insts { expr {[string match *_flop_* [$inst getName]] ? $inst : ""} }] ?*]
eco_stitch $build/scan_chains_crossing.txt $build/scan_chains.txt

# Legalize the spares alone, and route their nets
set locked {}
foreach inst [$block_db getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block_db getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            eco_touch [$term getNet]
        }
    }
}
eco_route $build/6_spares_drc.rpt
puts "report: spares routed, [detailed_route_num_drvs] violations"

# Fill the rows with decap and filler cells of every Vt
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# Time on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -corner slow > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/6_final_hold.rpt
report_clock_skew
report_design_area
foreach corner {slow fast} {
    puts [format "report: final at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
