# Hand-off constraints for one mode

source flow/handoff/session.tcl
set mode $::env(MODE)
read_db $build_dir/final.odb
read_views $corners
read_parasitics $corners

# Read the mode's constraints against the built tree, as the flow and sign-off read them
# With every corner loaded, each port budget refers to the register that lies nearest the
# mean clock arrival at all three corners, so that one file serves every corner.
set source_sdc constraints/$design/$mode.sdc
set ::clock_tree_built 1
read_sdc $source_sdc

# Write them out flat, so that the file sources nothing
file mkdir $work_dir
set written $work_dir/${design}_$mode.sdc
write_sdc -no_timestamp $written

# Add a title and the units, which OpenSTA checks against the Liberty it reads
set channel [open $written r]
set text [read $channel]
close $channel
set sdc $handoff_dir/${design}_$mode.sdc
set channel [open $sdc w]
puts $channel "# $design constraints, $mode mode"
puts $channel "# Written by flow/handoff/constraints.tcl from $source_sdc on $build_dir/final.odb"
puts $channel [format "set_units -time %s%s -capacitance %s%s" \
  [sta::unit_scale_abbreviation time] [sta::unit_suffix time] \
  [sta::unit_scale_abbreviation capacitance] [sta::unit_suffix capacitance]]
puts -nonewline $channel $text
close $channel
file delete $written
puts "handoff: wrote $sdc (clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]])"
