# lta_quad settings, 1.25 GHz grade

source flow/lta_quad/setup.tcl

# Repair setup at placement to a tenth of the 800 ps period and a little more, for the
# lock path's room at the late lock-rule change
set place_setup_margin 86

# Sample the write-data bits that the partition reads nowhere with spare flops of the
# register slice sets, two bits a set from south to north. Their setup arcs then stand in
# the partition's timing views, so the top times the nets into them at one cycle, and a
# later change that reads a bit takes the flop's output.
set spare_inputs {
    slice0 {rs_wdata[24] rs_wdata[25]}
    slice1 {rs_wdata[26] rs_wdata[27]}
    slice2 {rs_wdata[28] rs_wdata[29]}
    slice3 {rs_wdata[30] rs_wdata[31]}
}
