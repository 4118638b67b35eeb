# lta_quad routing, power-recovered build

source flow/lta_quad/route.tcl
