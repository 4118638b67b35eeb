# lta_top clock tree, power-recovered build

source flow/lta_top/cts.tcl
