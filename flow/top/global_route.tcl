# Top global routing

source flow/common/kit.tcl
source flow/top/config.tcl
source flow/top/back_end.tcl
source flow/top/corners.tcl
source flow/common/global_route.tcl
source flow/top/global_router.tcl
source flow/top/moves.tcl
source flow/top/reconnect.tcl
set_thread_count $thread_count
read_db $build_dir/cts.odb
read_corners $repair_vts
set ::clock_tree_built 1
read_sdc $sdc_file
set report_dir $build_dir/reports

# Move the loads listed in moves.tcl before any routing, so that detailed routing
# needs no second pass for them
reconnect_loads [ord::get_db_block] $route_reconnect global_route

# Free the test selects for repair
free_mode_selects $mode_selects $reset_ports

# Set wire models, the router's layers and the track reserve
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_global_router $routing_adjustment $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]

# Route and repair, slew and capacitance with a margin, setup with the margin that
# detailed routing takes
set setup_margin $route_setup_margin
# Route and repair, slew and capacitance with a margin
set repair_options [list -slew_margin $electrical_margin -cap_margin $electrical_margin]
lassign [route_and_repair $report_dir $repair_options] summary overflow antenna_nets

# Hold detailed routing back while the top would not close
set failures [route_failures $summary $overflow $antenna_nets]
clear_global_router $clock_layers
write_global_route $build_dir $failures
