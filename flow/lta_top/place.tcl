# lta_top placement

source flow/$::env(BLOCK)/setup.tcl
read_db $build/2_floorplan.odb
read_constraints func

# Cap the density where the east column's middle channel meets the spine (50%), in the
# channel's mouth (30%, over mouth_reach from the spine) and where the east channel joins
# it (east_density, over east_reach_south and east_reach_north). Filled to the global
# density, these three places left the router thousands of violations on a partition
# whose views moved by 10 ps.
set block_db [ord::get_db_block]
set quad_master [[ord::get_db] findMaster lta_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]
set die_width [ord::dbu_to_microns [[$block_db getDieArea] xMax]]
set spine_east [expr {$channel + $quad_width + $spine}]
set channel_south [expr {$channel + $quad_height}]
set channel_north [expr {$channel_south + $channel}]
set density_caps {}
foreach {x1 y1 x2 y2 density} [list \
        [expr {$spine_east - 22}] [expr {$channel_south - 13}] $spine_east [expr {$channel_north + 12}] 50 \
        $spine_east [expr {$channel_south - 1}] [expr {$spine_east + $mouth_reach}] $channel_north 30 \
        [expr {$die_width - 26}] [expr {$channel_south - $east_reach_south}] [expr {$die_width - 1}] \
        [expr {$channel_north + $east_reach_north}] $east_density] {
    set blockage [odb::dbBlockage_create $block_db [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setMaxDensity $density
    $blockage setSoft
    lappend density_caps $blockage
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

# Drop the density caps, which the saved DEF can't hold, so that the stages after
# placement and sign-off read the same layout
foreach blockage $density_caps {
    odb::dbBlockage_destroy $blockage
}
save_stage 3_place
write_verilog $build/3_place.v
