# Top ECO fixes on the routed database

# Repairs to run on the routed top: any of setup and hold
set eco_repairs {setup hold}

# Delay buffers on hold endpoints that repair leaves, as {load_pin buffer_cell} pairs
set eco_hold_buffers {}

# Loads to move onto an equal net nearer them, as {load_pin net} pairs
# (moves found before routing are in moves.tcl)
set eco_reconnect {}
