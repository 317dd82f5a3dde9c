# Top ports, derates and crossings

# Drivers and loads at the die edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
# The derates apply to the slices' clock-to-output arcs too. Their views are written for
# that, with the slice's own OCV in the setup and hold arcs.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axil_clk]
set jtag [at_mean_arrival tck]

# Plane input
set plane_inputs [get_ports -filter "direction == input" s_axis_plane_*]
set_input_delay {*}$core -max 450 $plane_inputs
set_input_delay {*}$core -min 0 $plane_inputs
set_output_delay {*}$core -max 450 [get_ports s_axis_plane_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_plane_tready]

# Candidate output
set cand_outputs [get_ports -filter "direction == output" m_axis_cand_*]
set_output_delay {*}$core -max 400 $cand_outputs
set_output_delay {*}$core -min 0 $cand_outputs
set_input_delay {*}$core -max 400 [get_ports m_axis_cand_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_cand_tready]

# AXI4-Lite
set_input_delay {*}$control -max 1000 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$control -max 1000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" s_axil_*]

# JTAG at 40% of the TCK period; the TAP reset is released against tck
set jtag_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$jtag -max $jtag_budget [get_ports {tms tdi trst_n}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$jtag -max $jtag_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Scan at 40% of the chain clock's period; chain 71 is on axil_clk
set core_scan {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set control_scan_budget [expr {0.4 * [get_property [get_clocks axil_clk] period]}]
set_input_delay {*}$core -max $core_scan_budget [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core -max $core_scan_budget [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$control -max $control_scan_budget [get_ports {scan_in[71]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$control -max $control_scan_budget [get_ports {scan_out[71]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[71]}]
set_input_delay {*}$core -max $core_scan_budget [get_ports {scan_enable test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_enable test_mode}]

# The core and AXI4-Lite resets assert asynchronously and are released
# through reset_sync, so only the wire from the pin is bounded, to one clk
# period. Hold has no meaning for an unclocked pin.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# The TAP's run bit reaches the core through sync_2ff, so the path into the
# first stage is bounded to one clk period and not checked for hold
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done reaches the TAP through sync_2ff. The TAP captures the 64 fail
# flags and their OR directly, and only while the synchronized done is 1,
# when the flags no longer change. Both kinds of path are bounded to one clk
# period and not checked for hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
