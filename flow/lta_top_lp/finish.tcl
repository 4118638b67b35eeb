# lta_top finish, power-recovered build

source flow/lta_top/finish.tcl
