# lta_top routing, power-recovered build

source flow/lta_top/route.tcl
