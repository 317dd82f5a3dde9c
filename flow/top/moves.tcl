# Loads to move before global routing of the top, as {load_pin net} pairs
# The port gate of m_axis_cand_tvalid (_25126_) takes the core reset from the inverter 9 um
# away, not from the end of the buffer chain (route run 7: +302 ps on that port with placement
# RC, tried on the global-route database, where repair had swapped the gate's inputs: there
# the reset is on pin A, in the tree-stage database on pin B).
# A move on the routed top costs a full detailed-routing pass (about 2.3 h), so a move found
# before routing goes here, and the ECO list (eco_list.tcl) keeps what routing shows.
# The port gate of s_axis_plane_tready (_25215_) takes the input register's ready from the end
# of the skid-data enable's buffer chain, which runs from the register at x = 385 um west to
# x = 189 um and back east to the gate at x = 550 um; it takes the register's own output net
# instead (route run 10: -61.0 ps at SS on that port with global-route RC, the only failing
# endpoint, where the next is +3.2 ps).
set route_reconnect {
  {_25126_/B _13081_}
  {_25215_/C u_plane_in.accept_ready}
}
