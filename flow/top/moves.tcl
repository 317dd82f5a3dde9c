# Port gates to move onto their signals' roots before global routing, as {port signal} pairs
# Repair buffers a net in placement order, so a port gate beside its signal's source can take
# the signal from the far end of a buffer chain. Found at placement and global route:
# m_axis_cand_tvalid's gate took its reset term from the end of a chain that leaves the gate and
# comes back, where the chain's root lies beside it (route run 7: +302 ps on that port with
# placement RC), so its inputs move to roots that lie nearer than the chains' ends; and
# s_axis_plane_tready's gate took the input register's ready from the end of the skid-data
# enable's chain, which runs 200 um west and back, where the register's own output net
# u_plane_in.accept_ready is shorter (route run 10: -61.0 ps at SS on that port with
# global-route RC, the only failing endpoint).
# A move on the routed top costs a full detailed-routing pass, so a move found before routing
# goes here, and the ECO list (eco_list.tcl) keeps what routing shows.
set route_reconnect {
  {m_axis_cand_tvalid nearer}
  {s_axis_plane_tready u_plane_in.accept_ready}
}
