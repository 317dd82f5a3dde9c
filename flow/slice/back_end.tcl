# Slice back-end settings

# Scan
set scan_flop SDFHx1_ASAP7_75t
set scan_chains 8
set scan_chain_limit 1000
set scan_band 2.16
set mode_selects {scan_enable test_mode bist_en}
set scan_enable_run 24
set scan_enable_span 20.0
set scan_enable_leaf BUFx4f_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L

# Clock tree
# Clock wires are estimated on M5, whose 19 ohm/um is well below the platform's 51 ohm/um
# default for clock nets.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M4-M6
set bank_clock_gate ICGx5_ASAP7_75t_L

# Timing repair
# Hold is repaired with both corners loaded. The margin covers the difference between the
# estimated and the extracted clock wires, and the few picoseconds that flat timing at the
# top adds inside the slice. At 15 ps it cost 3,800 buffers, most of them on scan paths.
set setup_margin 5
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_R
set repair_vts {L R SL}

# Routing
# Tracks held back from global routing on each layer. The stock 25% everywhere left M2 and
# M3 near 100% in the bank channels and under the banks while M4 to M6 stayed below 20%.
# Holding back more of M2 and M3 lifts those wires, which eases pin access in detailed routing.
set routing_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}
set overflow_limit 0
set setup_limit_ps -30
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
