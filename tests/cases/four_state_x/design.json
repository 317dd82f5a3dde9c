{
  "top": "x_tracker",
  "files": ["tests/cases/four_state_x/x_tracker.sv"],
  "clocks": [{"port": "clk", "period_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": []
}
