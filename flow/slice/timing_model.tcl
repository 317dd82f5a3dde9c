# Slice timing view for one corner

source flow/common/kit.tcl
source flow/slice/config.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set name hsd_slice_[string tolower $corner]
read_db $build_dir/place.odb
read_kit $corner {L R} 0

# Read the functional constraints without port drivers
set ::views_without_drivers 1
read_sdc constraints/hsd_slice/func.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# Write the model for this corner alone
file mkdir $build_dir/views
write_timing_model -library_name $name -cell_name $design $build_dir/views/$name.lib
puts "timing_model: wrote $build_dir/views/$name.lib"
