# Slice ports and derates

# Drivers and loads at the spine
# The timing views are written without driving cells, because write_timing_model
# would count the driver into every arc of the model.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets against the mean clock arrival; the spine registers sit just outside the edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# Load bus
set_input_delay {*}$outside -max $budget [get_ports {load_valid load_first load_last load_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_first load_last load_data[*]}]

# Configuration bus
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]

# Pass control and counters
set_input_delay {*}$outside -max $budget [get_ports ctl_start]
set_input_delay {*}$outside -min 0 [get_ports ctl_start]
set_output_delay {*}$outside -max $budget [get_ports {ctl_busy ctl_pass_end perf_*}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_busy ctl_pass_end perf_*}]

# Result link
set_input_delay {*}$outside -max $budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_end res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_end res_data[*]}]

# Memory BIST
set_input_delay {*}$outside -max $budget [get_ports {bist_en bist_ce bist_we bist_addr[*] bist_wbit bist_cmp bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_en bist_ce bist_we bist_addr[*] bist_wbit bist_cmp bist_clear}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_enable test_mode}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
