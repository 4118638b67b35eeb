# lta_quad floorplan, power-recovered build

source flow/lta_quad/floorplan.tcl
