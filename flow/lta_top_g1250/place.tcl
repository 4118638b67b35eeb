# lta_top placement, 1.25 GHz grade

source flow/lta_top/place.tcl
