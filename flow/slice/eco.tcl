# Slice timing ECO

source flow/common/kit.tcl
source flow/slice/config.tcl
source flow/slice/back_end.tcl
source flow/slice/corners.tcl
source flow/slice/eco_list.tcl
set_thread_count $thread_count
read_db $build_dir/final.odb
read_corners $repair_vts
set ::clock_tree_built 1
read_sdc constraints/hsd_slice/func.sdc
free_mode_selects $mode_selects
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
set block [ord::get_db_block]
set report_dir $build_dir/reports
set summary [open $report_dir/eco_summary.txt w]
puts $summary "# before"
report_corners eco $summary

# Set layers and the track reserve
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use [get_lib_cells $dont_use_cells]

# Note every cell and where it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Buffer the listed hold endpoints
set index 0
foreach fix $eco_hold_buffers {
  lassign $fix pin cell
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold$index -net_name eco_hold_net$index
  incr index
}
puts "eco: $index listed hold buffers"

# Repair setup and hold as listed
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  puts "eco: repaired setup"
}
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $hold_margin
  puts "eco: repaired hold"
}

# Place only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] new or resized cells"

# Unroute the nets of changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left by the router"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the layout before extraction
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/eco.v
puts "eco: wrote $build_dir/eco.odb, eco.def and eco.v"

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/eco.spef }
puts $summary "# after"
puts $summary "cells_changed [llength $changed]"
puts $summary "nets_rerouted [dict size $nets]"
puts $summary "router_violations $violations"
report_corners eco $summary
close $summary
