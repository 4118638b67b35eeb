# lta_top functional mode, lock-acquired revision: read after lta_top.func.sdc
#
# Write-data bits 27:24 into the partitions
#
# The register decode loads write_data_q at the edge after a request starts, raises the
# partition's rs_req at the next edge, and holds the data until the request has been served.
# The revised partition samples rs_wdata[27:24] at every edge but uses a sample only when the
# request was sampled at the same edge, so each bit is used two edges after it was launched.
# formal/wdata_multicycle.sv proves, for each partition, that with the bits arriving up to two
# periods late the lock-acquired bits take at every edge the clear that one-cycle timing would
# give (make prove-multicycle), and that three periods would not. The base partition reads
# these bits nowhere, so the base top, whose layout this revision keeps, never timed these
# nets. The other write-data bits keep their one-cycle check.
set late_write_data_starts {}
set late_write_data_ends {}
foreach bit {24 25 26 27} {
    lappend late_write_data_starts [format {u_decode.write_data_q[%d]$_DFF_P_} $bit]
    lappend late_write_data_ends [format {u_quad*/rs_wdata[%d]} $bit]
}
# Setup: the bits are used at the second edge after their launch (see above).
set_multicycle_path -setup 2 -from [get_cells $late_write_data_starts] -to [get_pins $late_write_data_ends]
# Hold: checked at the launch edge, as on a one-cycle path, since the flops that sample the
# bits at every edge must not take the next value early either.
set_multicycle_path -hold 1 -from [get_cells $late_write_data_starts] -to [get_pins $late_write_data_ends]
