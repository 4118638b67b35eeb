# lta_quad placement, 1.25 GHz grade

source flow/lta_quad/place.tcl
