# Hand-off views of one corner

set corners [list $::env(CORNER)]
source flow/$::env(BLOCK)/setup.tcl
set views $build/views
read_db $build/6_final.odb

# Time the block as it is seen from above, without driving cells on its ports, which the
# model would count into every arc
set ::clock_tree_built 1
read_sdc $build/model.func.sdc
set_wire_values

# Extract, then write the parasitics and the timing model of this corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${block}_$corners.spef
write_timing_model -library_name ${block}_$corners $views/${block}_$corners.lib
puts [format "report: %s view, setup WNS %.1f ps, hold WNS %.1f ps" $corners [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract and the netlist once; the abstract blocks every layer that the block
# uses, so that the top routes over it on M7 alone
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
    write_verilog $views/$block.v
}
