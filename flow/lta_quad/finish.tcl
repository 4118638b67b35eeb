# lta_quad finish

source flow/$::env(BLOCK)/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints func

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
