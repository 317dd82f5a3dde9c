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
set raw_dir $build_dir/views/raw
file mkdir $raw_dir
write_timing_model -library_name $name -cell_name $design $raw_dir/$name.lib
puts "timing_model: wrote $raw_dir/$name.lib"

# Measure the boundary as flat timing sees it
# write_timing_model gives each output one arc, the nominal delay of its longest path, and
# leaves the OCV inside the slice out of the setup and hold arcs. Read so, the top saw hold
# from a slice output up to 350 ps better than flat timing (res_data, perf_gather) and at
# every input about 12 ps better. Each arc is measured here with the slice's own OCV, at
# the model's first load and without uncertainty, which the top adds itself, and
# view_ocv.py rewrites the arcs from these figures.
set reference_load 1.44
set reference_slew 10.0
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_load $reference_load [all_outputs]
set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_input_transition $reference_slew [get_ports $inputs]
set figures [open $raw_dir/${name}_boundary.txt w]
puts $figures "period [get_property [get_clocks clk] period]"
foreach port [all_outputs] {
  foreach delay {min max} {
    set ends [find_timing_paths -path_delay $delay -to $port -group_path_count 1]
    if {![llength $ends]} continue
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    puts $figures "output [get_full_name $port] $delay $arrival"
  }
}
foreach port $inputs {
  foreach delay {min max} {
    set ends [find_timing_paths -path_delay $delay -from [get_ports $port] -group_path_count 1]
    if {![llength $ends]} continue
    puts $figures "input $port $delay [get_property [lindex $ends 0] slack]"
  }
}
close $figures
puts "timing_model: wrote $raw_dir/${name}_boundary.txt"

# Rewrite the arcs: a late view for setup and an early one for hold
# The top derates every cell arc by its OCV of 0.95 early and 1.05 late, the slices' too, so
# the clock-to-output arcs are divided by it here.
puts [exec python3 flow/slice/view_ocv.py $raw_dir/$name.lib $raw_dir/${name}_boundary.txt 0.95 1.05 \
  $build_dir/views/$name.lib $build_dir/views/${name}_min.lib]
puts "timing_model: wrote $build_dir/views/$name.lib and ${name}_min.lib"
