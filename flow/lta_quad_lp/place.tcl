# lta_quad placement, power-recovered build

source flow/lta_quad/place.tcl
