# lta_quad finish, power-recovered build

source flow/lta_quad/finish.tcl
