# Slice timing view for one corner

source flow/common/kit.tcl
source flow/slice/config.tcl
source flow/slice/back_end.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set name hsd_slice_[string tolower $corner]
read_db $build_dir/final.odb
read_kit $corner $repair_vts 0

# Read the functional constraints without port drivers, against the built tree
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc constraints/hsd_slice/func.sdc
read_spef $build_dir/final.spef

# Write the model for this corner alone
file mkdir $build_dir/views
write_timing_model -library_name $name -cell_name $design $build_dir/views/$name.lib
puts "timing_model: wrote $build_dir/views/$name.lib"
