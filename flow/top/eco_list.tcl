# Top ECO fixes on the routed database

# Repairs to run on the routed top: any of setup and hold
# None for now: any change on the routed top sends the router through a whole first pass
# again (about 2.3 hours on 14 threads), and the global-route stage closed setup (+2.8 ps)
# and hold (+10.0 ps) before routing. A miss on the routed top is listed, not repaired here.
set eco_repairs {}

# Delay buffers on hold endpoints that repair leaves, as {load_pin buffer_cell} pairs
set eco_hold_buffers {}

# Loads to move onto an equal net nearer them, as {load_pin net} pairs
# (moves found before routing are in moves.tcl)
set eco_reconnect {}
