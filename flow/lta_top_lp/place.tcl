# lta_top placement, power-recovered build

source flow/lta_top/place.tcl
