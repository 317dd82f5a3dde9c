# Top ECO fixes

# Repairs to run on the routed top: any of setup and hold
set eco_repairs {setup hold}

# Delay buffers on hold endpoints that repair leaves, as {load_pin buffer_cell} pairs
set eco_hold_buffers {}

# Loads to move onto an equal net nearer them, as {load_pin net} pairs
# The port gate of m_axis_cand_tvalid takes the core reset from the inverter 9 um away, not
# from the end of the buffer chain (route run 7: +302 ps on that port with placement RC).
set eco_reconnect {
  {_25126_/A _13081_}
}
