# lta_quad routing, 1.25 GHz grade

source flow/lta_quad/route.tcl
