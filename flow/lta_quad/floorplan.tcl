# lta_quad floorplan

source flow/$::env(BLOCK)/setup.tcl

# Read the synthesized netlist
read_verilog $build/1_synth.v
link_design $block
read_constraints func

# Size the outline from its width
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor((1.5 * $die_width - 2 * $core_margin) / $rail_pitch) * $rail_pitch}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "report: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width [format %.3f $die_height]] \
    -core_area [list $core_x0 $core_y0 [format %.3f $core_x1] [format %.3f $core_y1]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the history SRAMs in two back-to-back pairs against the south and north edges.
# In each pair the western SRAM faces the lane logic (R0) and the eastern one the east
# strip (MY). Sorted by name they come in lane order, and lanes 0 and 1 are in the south.
set rams [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
if {[llength $rams] != 4} {
    error "floorplan: [llength $rams] history SRAMs found, 4 expected"
}
set master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]
set west_x [expr {$core_x0 + ceil(($macro_keepout + $macro_aisle) / $site_width - 1e-6) * $site_width}]
set east_x [expr {$west_x + $ram_width}]
set east_aisle [expr {$core_x1 - $east_x - $ram_width}]
if {$east_aisle < $macro_aisle} {
    error [format "floorplan: %.2f um before the east pins, %.1f needed" $east_aisle $macro_aisle]
}

# Keep the western SRAMs on the site grid and the eastern ones abutted, since a gap under
# the M4 spacing between their obstructions breaks the rule. All sit on the M4 track grid
# (0.048 um), so that their M4 pins lie on tracks.
set south_y [expr {ceil($core_y0 / 0.048) * 0.048}]
set north_y [expr {floor(($core_y1 - $ram_height) / 0.048) * 0.048}]
foreach name $rams x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
        orient {R0 MY R0 MY} {
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient
    puts [format "report: %s %s at %.3f %.3f" $name $orient $x $y]
}
puts [format "report: pin aisles %.2f um west, %.2f um east" $macro_aisle $east_aisle]

# Put lanes 0 and 1 in the south half of the west edge and lanes 2 and 3 in the north
# half, with the timestamp, reset and scan enable between them. Events leave the east
# edge at the height of their lane, the register slice in the middle.
proc lane_pins {lane} {
    set names [list "lane_valid\[$lane\]" "scan_in\[$lane\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names "lane_data\[$bit\]"
    }
    return $names
}
proc event_pins {lane} {
    set names [list "evt_valid\[$lane\]" "scan_out\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend names "evt_data\[$bit\]"
    }
    return $names
}
set quarter [expr {$die_height / 4}]
set middle [expr {$die_height / 2}]
set shared_pins [get_ports {ts_value[*] rst_core_n scan_en}]
set slice_pins [get_ports {rs_req rs_we rs_addr[*] rs_wdata[*] rs_ack rs_rdata[*]}]
set bands [list 2 $quarter [expr {$middle - 8}] [expr {$middle + 8}] [expr {3 * $quarter}] [expr {$die_height - 2}]]
for {set lane 0} {$lane < 4} {incr lane} {
    set low [lindex $bands [expr {$lane < 2 ? $lane : $lane + 1}]]
    set high [lindex $bands [expr {$lane < 2 ? $lane + 1 : $lane + 2}]]
    set_io_pin_constraint -pin_names [get_ports [lane_pins $lane]] -region [format "left:%.2f-%.2f" $low $high]
    set_io_pin_constraint -pin_names [get_ports [event_pins $lane]] -region [format "right:%.2f-%.2f" $low $high]
}
set_io_pin_constraint -pin_names $shared_pins -region [format "left:%.2f-%.2f" [expr {$middle - 8}] [expr {$middle + 8}]]
set_io_pin_constraint -pin_names $slice_pins -region [format "right:%.2f-%.2f" [expr {$middle - 8}] [expr {$middle + 8}]]

# Put the clock at the south-west corner, on the south edge
set clock_x [expr {0.012 + 0.048 * round((2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk_core -layer M5 -location [list [format %.3f $clock_x] 0.096] -pin_size {0.024 0.192}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# Insert taps within 25 um, and keep rows clear around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/lta_quad/pdn.tcl

# Swap the flops for scan flops
source flow/common/scan_swap.tcl

report_design_area
save_stage 2_floorplan
