# lta_quad clock tree, power-recovered build

source flow/lta_quad/cts.tcl
