# Slice flow settings

set design hsd_slice
set build_dir build/hsd_slice
set thread_count 6

# Synthesis
# Logic and flops map to LVT. The clock gate is the RTL's RVT cell, repair may add RVT
# buffers, and SLVT stays out of these stages so that timing repair after the clock
# tree has the whole 28% allowance.
set clock_period_ps 1000
set synth_vts {L}
set keep_modules {addr_gen* bank_xbar* adder_tree* norm_threshold* ranker*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Flops without a scan twin, and the kit's congestion list
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*
}

# Floorplan
# The outline holds the synthesized logic grown for scan, repair, tree and hold buffers,
# beside the banks, at the partition utilization. The routed slice of route run 2 grew its
# 5,892 um2 of synthesized logic to 7,022 um2 with taps (1.19 times). The width carries the
# spine-edge pins and the four bank columns, so the height takes the area.
set target_utilization 0.53
set growth_factor 1.19
set width_steps 98
set core_margin_x 1.08
set core_margin_y 2.16
set width_step 1.728
set height_step 8.64
set bank_master fakeram_256x64
set bank_halo 2.16
set bank_channel 20.0
set spine_strip 5.4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set bank_m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0}

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
