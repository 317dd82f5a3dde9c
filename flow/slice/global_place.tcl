# Slice global placement

source flow/common/kit.tcl
source flow/slice/config.tcl
set_thread_count $thread_count
read_db $build_dir/pdn.odb
read_kit SS {L R} 0
read_sdc constraints/hsd_slice/func.sdc

# Set wire models and layers
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]

# Place timing-driven
puts "global_place: [llength [get_cells *]] instances"
global_placement -timing_driven -density $place_density

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Connect the supplies of added buffers
global_connect

write_db $build_dir/global_place.odb
puts "global_place: wrote $build_dir/global_place.odb"
