# lta_top_kr4 placement

source flow/$::env(BLOCK)/setup.tcl
read_db $build/2_floorplan.odb
read_constraints func

# Keep each lane's event port registers and queue, its four entries with their clock
# gates, in a region of the spine beside that lane's event pins, so that an entry's
# writer, flops and gate lie together. Only the merge's read multiplexer and record
# register are left to gather at the spine's middle.
set block_db [ord::get_db_block]
set quad_master [[ord::get_db] findMaster lta_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_east [expr {[ord::dbu_to_microns [lindex [[$block_db findInst u_quad0] getLocation] 0]] + $quad_width}]
set spine_west [expr {$quad_east + $channel}]
set lane_regions {}
foreach quad {0 1} {
    set quad_inst [$block_db findInst u_quad$quad]
    set quad_y [ord::dbu_to_microns [lindex [$quad_inst getLocation] 1]]
    for {set local 0} {$local < 4} {incr local} {
        set lane [expr {4 * $quad + $local}]
        set pins [$quad_master findMTerm "evt_valid\[$local\]"]
        set pin_y [expr {$quad_y + [ord::dbu_to_microns [[$pins getBBox] yCenter]]}]
        set y1 [expr {$pin_y - $lane_region_height / 2}]
        set y2 [expr {$pin_y + $lane_region_height / 2}]
        set region [odb::dbRegion_create $block_db "lane_$lane"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu [expr {$spine_west + 0.5}]] [ord::microns_to_dbu $y1] \
            [ord::microns_to_dbu [expr {$spine_west + $lane_region_width}]] [ord::microns_to_dbu $y2]
        set group [odb::dbGroup_create $region "lane_$lane"]
        set members 0
        foreach inst [$block_db getInsts] {
            set name [$inst getName]
            set index -1
            if {[regexp {^u_merge\.g_queue\\?\[(\d+)\\?\]\.} $name -> index] || [regexp {^u_merge\.event_valid_q\\?\[(\d+)\\?\]} $name -> index]} {
            } elseif {[regexp {^u_merge\.event_fields_q\\?\[(\d+)\\?\]} $name -> bit]} {
                set index [expr {$bit / 30}]
            }
            if {$index == $lane} {
                $group addInst $inst
                incr members
            }
        }
        lappend lane_regions $region
        puts [format "report: lane %d queue, %d cells, in %.1f-%.1f um beside its event pins at %.1f um" $lane $members $y1 $y2 $pin_y]
    }
}

# Place once for the scan order, then stitch the chains. The spares join them at the
# finish, from this stage's list.
global_placement -density $place_density
source flow/common/scan_stitch.tcl
file copy -force $build/scan_chains.txt $build/scan_chains_placed.txt

# Place again for timing and room for routes, with the chains: the spine's middle,
# where both columns' channels meet it, is the most crowded place of the top
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
puts "report: global placement, setup WNS [format %.1f [sta::worst_slack -max]] ps"

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Hold every port net between its pin and its buffer. Setup repair otherwise removes a
# port buffer on a tight path (evt_ready) and hangs logic on the port itself.
foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^clk_} [$port getName]] || [$port getSigType] in {POWER GROUND}} continue
    [$port getNet] setDoNotTouch 1
}
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# Repair setup on the placed design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/3_place_setup.rpt
report_tns
report_wns
puts [format "report: placed, setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

save_stage 3_place
write_verilog $build/3_place.v
