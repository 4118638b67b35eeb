# lta_quad clock tree, 1.25 GHz grade

source flow/lta_quad/cts.tcl
