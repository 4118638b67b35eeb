# lta_top clock tree, 1.25 GHz grade

source flow/lta_top/cts.tcl
