# lta_quad settings, power-recovered build

# The settings of the 1.125 GHz grade: the build differs from it in its RTL alone (the
# history SRAM's clock gate, designs/lta_quad_lp.json)
source flow/lta_quad/setup.tcl
