# Signals that the lock-acquired change taps, as functions of the base's registers
# (r: a register's state, zero: every bit of a register is 0)
status_write = r('u_reg_slice.request') & r('u_reg_slice.write') & zero('u_reg_slice.address', 12)
status_read_request = r('u_reg_slice.request') & ~r('u_reg_slice.write') & zero('u_reg_slice.address', 12)
history_ready = r('u_reg_slice.history_waiting') & ((~r('u_reg_slice.address[10]') & ~r('u_reg_slice.address[9]') & r('g_lane[0].u_lane.u_history.read_done')) | (~r('u_reg_slice.address[10]') & r('u_reg_slice.address[9]') & r('g_lane[1].u_lane.u_history.read_done')) | (r('u_reg_slice.address[10]') & ~r('u_reg_slice.address[9]') & r('g_lane[2].u_lane.u_history.read_done')) | (r('u_reg_slice.address[10]') & r('u_reg_slice.address[9]') & r('g_lane[3].u_lane.u_history.read_done')))
reset = r('reset_n')
