# lta_quad placement

source flow/$::env(BLOCK)/setup.tcl
read_db $build/2_floorplan.odb
read_constraints func

# Place once for the scan order and the spare sets, then stitch the chains
global_placement -density $place_density
source flow/common/spares.tcl
spares_hold FIRM
source flow/common/scan_stitch.tcl

# Hold the scan enable tree as stitched. Timing repair otherwise hangs several leaves'
# loads on one rebuffer, and the enable, constant under case analysis, shows no slew
# for repair to see.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# Place again for timing, with the chains
global_placement -timing_driven -density $place_density
spares_hold PLACED
estimate_parasitics -placement
puts "report: global placement, setup WNS [format %.1f [sta::worst_slack -max]] ps"

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# Repair setup on the placed design
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/3_place_setup.rpt
report_tns
report_wns
puts [format "report: placed, setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Report the units whose paths must keep a tenth of the period: the lock update and the aligner
foreach {unit pattern} {lock *.u_lock.* aligner *.u_aligner.*} {
    set path [lindex [find_timing_paths -to [get_cells $pattern] -group_path_count 1] 0]
    puts [format "report: worst path into the %s, slack %.1f ps at %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
save_stage 3_place
write_verilog $build/3_place.v
