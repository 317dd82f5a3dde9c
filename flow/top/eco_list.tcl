# Top ECO fixes on the routed database

# Repairs to run on the routed top: any of clock, electrical, setup, hold and vt
# Route run 11 routed with 133 violations and met setup (+26.1 ps at SS), but missed hold by up
# to 59.0 ps at FF from the slices of column 3 to the spine registers above them, whose clock
# climbs the corridor on 100 ps of wire at FF. Route run 13 met setup at global route
# (+15.2 ps at SS) and lost it in detailed routing (-18.8 ps at SS, TNS -369.7 ps, from
# u_core_regs write_word[0]_reg to seg_base[109]_reg), which its hold-only ECO left at
# -19.5 ps. Setup repair on route run 14's database stopped in its first move with RSZ-0074
# (no global-route tree for net _00556_ from bist_active_reg/QN, which reaches 1 of its 2
# pins); setup repair now falls back to sizing and swaps when buffering stops so (flow/top/eco.tcl).
# Route run 15's routed tree clocked column 1's port registers 54.5 ps before the mean at SS,
# since the router laid the trunk and climbs on layers other than the tree stage's M5, and the
# ECO's slew repair buffered corridor nets at their ends; the ECO now balances the taps on the
# routed parasitics first ("clock") and strengthens corridor drivers (flow/top/corridor_drive.tcl).
# That ECO's routing left -3.6 ps at SS, which threshold-voltage swaps on the extracted layout
# recover without moving a wire ("vt", flow/top/vt_swap.tcl).
set eco_repairs {clock electrical setup hold vt}
# Slew and capacitance margin on the routed parasitics, in percent of the limits
set eco_electrical_margin 10

# Delay buffers on hold endpoints that repair leaves, as {load_pin buffer_cell} pairs
set eco_hold_buffers {}

# Port gates to move onto their signals' roots, as {port signal} pairs (reconnect.tcl; moves
# found before routing are in moves.tcl)
set eco_reconnect {}
