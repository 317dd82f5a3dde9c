# Slice ECO fixes

# Repairs to run on the routed slice
set eco_repairs {design hold}

# Delay buffers on hold endpoints that repair leaves, as {load_pin buffer_cell} pairs
set eco_hold_buffers {}
