# lta_top floorplan

source flow/$::env(BLOCK)/setup.tcl

# Read the netlist of release 1.4's RTL. The finish repairs its register crossing by an ECO.
read_verilog $build/base/1_synth.v
link_design $block
read_constraints func

# Size the die from the partition's outline
set db [ord::get_db]
set quad_master [$db findMaster lta_quad]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]
set die_width [expr {2 * $channel + 2 * $quad_width + $spine}]
set die_height [expr {3 * $channel + 2 * $quad_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $rail_pitch) * $rail_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "report: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $quad_width $quad_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list $core_margin $core_margin [format %.3f [expr {$core_margin + $core_width}]] \
        [format %.3f [expr {$core_margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions in R0: quads 0 and 1 in the west column, 2 and 3 in the east,
# the lower number in the south. Sorted by name they come in that order.
proc instances_of {master} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]
}
set quads [instances_of lta_quad]
if {[llength $quads] != 4} {
    error "floorplan: [llength $quads] partitions found, 4 expected"
}
set west_x $channel
set east_x [expr {$channel + $quad_width + $spine}]
set south_y $channel
set north_y [expr {2 * $channel + $quad_height}]
# Keep each partition on the site grid and on the M4 and M5 track grids (0.048 um), so
# that its pins lie on the top's tracks: x on multiples of 0.432 um, rounded towards the
# die's edge so that no edge channel grows past its width, and y on multiples of 0.048 um
foreach name $quads x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] {
    set x [expr {$x == $west_x ? floor($x / 0.432 + 1e-6) * 0.432 : ceil($x / 0.432 - 1e-6) * 0.432}]
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation R0
    puts [format "report: %s R0 at %.3f %.3f" $name $x $y]
}

# Stand the capture SRAMs upright against the west side of the spine, pins facing east,
# one in each half
set rams [instances_of fakeram_256x128]
set ram_master [$db findMaster fakeram_256x128]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set spine_x [expr {ceil(($channel + $quad_width + $macro_halo) / $site_width) * $site_width}]
set middle [expr {$die_height / 2}]
set ram_y [list [expr {$middle - $channel - $ram_height}] [expr {$middle + $channel}]]
foreach name $rams y $ram_y {
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [format %.3f $spine_x] [format %.3f $y]] -orientation MY
    puts [format "report: %s MY at %.3f %.3f" $name $spine_x $y]
}

# Pins: the lanes of the west column beside their partitions, those of the east column
# and the scan inputs on the three channels that they cross, and the core clock and
# reset at the south-west corner
proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc lane_pins {first last} {
    concat [bits lane_valid $first $last] [bits lane_data [expr {64 * $first}] [expr {64 * $last + 63}]]
}
set middle_channel [expr {$channel + $quad_height + $channel / 2}]
set west_bands [list \
    [lane_pins 8 9] 2 [expr {$channel + 8}] \
    [lane_pins 0 3] [expr {$channel + 8}] [expr {$middle_channel - 22}] \
    [concat [lane_pins 10 13] scan_en [bits scan_in 0 19]] [expr {$middle_channel - 22}] [expr {$middle_channel + 22}] \
    [lane_pins 4 7] [expr {$middle_channel + 22}] [expr {$die_height - $channel - 8}] \
    [lane_pins 14 15] [expr {$die_height - $channel - 8}] [expr {$die_height - 2}]]
foreach {names low high} $west_bands {
    set_io_pin_constraint -pin_names [get_ports $names] -region [format "left:%.2f-%.2f" $low $high]
}

# Spread the east ports over the three channels of the east column, which also carry
# that column's events back to the spine: the stream in the middle, next to the capture
# FIFO, whose head logic takes evt_ready without a register, the register port in the
# south and the scan outputs in the north
set east_bands [list \
    {reg_* clk_reg rst_reg_n} 2 [expr {$channel + 20}] \
    {evt_valid evt_ready evt_data[*]} [expr {$middle_channel - 25}] [expr {$middle_channel + 25}] \
    {scan_out[*]} [expr {$die_height - $channel - 20}] [expr {$die_height - 2}]]
foreach {names low high} $east_bands {
    set_io_pin_constraint -pin_names [get_ports $names] -region [format "right:%.2f-%.2f" $low $high]
}
place_pin -pin_name clk_core -layer M5 -location [list [expr {0.012 + 0.048 * 41}] 0.096] -pin_size {0.024 0.192}
place_pin -pin_name rst_core_n -layer M4 -location [list 0.042 [expr {0.012 + 0.048 * 60}]] -pin_size {0.084 0.024}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 0.096

# Insert taps within 25 um, and keep rows clear around the blocks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/lta_top/pdn.tcl

# Swap the flops for scan flops
source flow/common/scan_swap.tcl

report_design_area
save_stage 2_floorplan
