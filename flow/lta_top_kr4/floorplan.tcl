# lta_top_kr4 floorplan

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
set west_x [expr {floor($channel / 0.432 + 1e-6) * 0.432}]
set die_width [expr {$west_x + $quad_width + $channel + $spine}]
set die_height [expr {3 * $channel + 2 * $quad_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $rail_pitch + 1e-6) * $rail_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "report: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $quad_width $quad_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list $core_margin $core_margin [format %.3f [expr {$core_margin + $core_width}]] \
        [format %.3f [expr {$core_margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions in R0 in one column, quad 0 in the south. Sorted by name they come
# in that order.
proc instances_of {master} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]
}
set quads [instances_of lta_quad]
if {[llength $quads] != 2} {
    error "floorplan: [llength $quads] partitions found, 2 expected"
}
set south_y $channel
set north_y [expr {2 * $channel + $quad_height}]
# Keep each partition on the site grid and on the M4 and M5 track grids (0.048 um), so
# that its pins lie on the top's tracks: x on multiples of 0.432 um, rounded towards the
# die's west edge, from which the die's width is counted, and y on multiples of 0.048 um
foreach name $quads y [list $south_y $north_y] {
    set x $west_x
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation R0
    puts [format "report: %s R0 at %.3f %.3f" $name $x $y]
}

# Stand the capture SRAMs upright against the core's east edge, pins facing west into the
# spine, one in each half, so that the partitions' event pins face open spine
set rams [instances_of fakeram_256x128]
set ram_master [$db findMaster fakeram_256x128]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set ram_x [expr {$core_margin + floor(($core_width - $ram_width) / $site_width) * $site_width}]
set middle [expr {$die_height / 2}]
set ram_y [list [expr {$middle - $channel - $ram_height}] [expr {$middle + $channel}]]
foreach name $rams y $ram_y {
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [format %.3f $ram_x] [format %.3f $y]] -orientation R0
    puts [format "report: %s R0 at %.3f %.3f" $name $ram_x $y]
}

# Pins: the lanes beside their partitions, the scan inputs on the middle channel, and the
# core clock and reset at the south-west corner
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
    [lane_pins 0 3] [expr {$channel + 16}] [expr {$middle_channel - 12}] \
    [concat scan_en [bits scan_in 0 11]] [expr {$middle_channel - 12}] [expr {$middle_channel + 12}] \
    [lane_pins 4 7] [expr {$middle_channel + 12}] [expr {$die_height - $channel - 16}]]
foreach {names low high} $west_bands {
    set_io_pin_constraint -pin_names [get_ports $names] -region [format "left:%.2f-%.2f" $low $high]
}

# Put the east ports in the gaps that the SRAMs leave: the stream between them, next to
# the capture FIFO, whose head logic takes evt_ready without a register, the register
# port below them and the scan outputs above
set ram_south [expr {$middle - $channel - $ram_height}]
set ram_north [expr {$middle + $channel + $ram_height}]
set east_bands [list \
    {reg_* clk_reg rst_reg_n} 2 [expr {$ram_south - 2}] \
    {evt_valid evt_ready evt_data[*]} [expr {$middle - $channel + 1}] [expr {$middle + $channel - 1}] \
    {scan_out[*]} [expr {$ram_north + 2}] [expr {$die_height - 2}]]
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
source flow/lta_top_kr4/pdn.tcl

# Swap the flops for scan flops
source flow/common/scan_swap.tcl

report_design_area
save_stage 2_floorplan
