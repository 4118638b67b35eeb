# Repair on extracted routes

# The flow's repairs run on estimated wires. laypnr repairs again on extracted
# parasitics and routes its changes, undoing rounds that lose.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -exact -ext_model_file $platform/rcx_patterns.rules]
