# lta_quad floorplan, 1.25 GHz grade

source flow/lta_quad/floorplan.tcl
