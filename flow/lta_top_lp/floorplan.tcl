# lta_top floorplan, power-recovered build

source flow/lta_top/floorplan.tcl
