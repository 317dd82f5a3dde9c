# Top back-end settings

# Scan
# The top has about 6,600 clk flops, more than six chains of 1,000 can hold, so chains
# 64 to 70 take the clk flops and chain 71 the few axil_clk flops.
set scan_flop SDFHx1_ASAP7_75t
set scan_chain_limit 1000
set scan_band 2.16
set scan_chains {clk {64 65 66 67 68 69 70} axil_clk {71}}
set sync_stage_net {*_sync.stage1}
set scan_shift_pin {u_slice_0 scan_enable}
set mode_selects {scan_enable test_mode}
set reset_ports {rst_n axil_rst_n}
set scan_enable_run 24
set scan_enable_span 20.0
set scan_enable_leaf BUFx4f_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L

# Clock tree
# Clock wires are estimated on M5, whose 19 ohm/um is well below the platform's 51 ohm/um
# default for clock nets. The trunks to the spine cross the south row, so clocks may use M7.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M7
set slice_clock_pin clk
set clock_trunk_step 180.0
set clock_sink_reach 60.0
set balance_rounds 12
set balance_step 10.0
set clock_pad_spread 2.0
set control_pad_limit 30

# Timing repair
# Hold is repaired with both corners loaded. Detailed routing cost 14 ps of setup and 45 ps
# of hold at FF against global route (route run 10), from longer clock and data wires. Setup
# gets the larger margin. Hold cannot: after the tree, 121 endpoints lie within 10 ps of a
# hold miss but 5,113 within 20 ps, 4,608 of them scan inputs, and at 20 or 45 ps the tree
# stage's repair stopped at its buffer limit (RSZ-0060).
# Slew and capacitance keep a quarter of their limits in hand, since the routed corridor
# buses broke the slew limit by up to 25% where repair had met it.
set setup_margin 15
# Detailed routing took 33 to 34 ps of setup at SS from global route in route runs 13 and 14
# (+15.2 to -18.8 ps, +14.9 to -17.1 ps), on paths through the band, and the routed ECO cannot
# repair setup (RSZ-0074), so global route repairs setup with that much more margin.
set route_setup_margin 45
set hold_margin 10
set electrical_margin 25
set hold_buffer BUFx2_ASAP7_75t_R
set repair_vts {L R SL}

# Routing
# No track reserve on M2 to M6: at 0.25 the router derates M6 by a third
# over the band and spine, the only places where the top uses those layers,
# and cycles on the clock trunk's wide nets without reaching zero overflow.
set routing_adjustment 0
set overflow_limit 0
set setup_limit_ps -50
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
