# lta_top routing, 1.25 GHz grade

source flow/lta_top/route.tcl
