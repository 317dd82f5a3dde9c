# Hand-off timing model of the top for one corner

source flow/handoff/session.tcl
set corner $::env(CORNER)
set name ${design}_[string tolower $corner]
read_db $build_dir/final.odb
read_views [list $corner]

# Read the hand-off functional constraints without port drivers, then the parasitics
# write_timing_model would count a port's driving cell into every arc of the model, so the
# set_driving_cell lines are left out.
set channel [open $handoff_dir/${design}_func.sdc r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^set_driving_cell }]
close $channel
file mkdir $work_dir
set undriven $work_dir/${name}_func_undriven.sdc
set channel [open $undriven w]
puts $channel [join $lines \n]
close $channel
read_sdc $undriven
read_parasitics [list $corner]

# Write the model for this corner alone
# The model has one clock-to-output arc per output and no OCV inside its setup and hold arcs.
# The slice's views are corrected for that by flow/slice/view_ocv.py, which times against
# one clock only, so the top's model of three clocks is handed over as written.
set lib $handoff_dir/$name.lib
write_timing_model -library_name $name -cell_name $design $lib
file delete $undriven
puts "handoff: wrote $lib"
