# lta_top floorplan, 1.25 GHz grade

source flow/lta_top/floorplan.tcl
