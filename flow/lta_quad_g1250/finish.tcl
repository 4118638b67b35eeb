# lta_quad finish, 1.25 GHz grade

source flow/lta_quad/finish.tcl
