# Top timing ECO, second session: repair on the new wires
# Reads the first session's layout and parasitics; writes them again only if it changes a cell.

set eco_db build/hsd_top/final.odb
set eco_spef build/hsd_top/final.spef
source flow/top/eco_session.tcl
set summary [open $report_dir/eco_summary.txt a]
set selects [buffer_tree_nets $block $mode_selects]
set held {}
# Second round on the new wires
# The first round judged slew on the route stage's wires, which the router has now replaced.
# In the release run, routed so, the scan-enable net scan_enable_69_net (41 loads, 38 of them in
# the band beside its driver and 3 at the spine, 150 um up a corridor), made BUFx24 by the
# corridor step at 299.5 ps, read 575 ps at its far loads, and 27 pins broke the 0.32 ns limit.
# So when the new wires break the limit, repair and the corridor step run again on the
# extracted parasitics, and the router routes only their changes, on the wires it left. Every
# other net loses its guides, since the router routes every net that has guides from them
# afresh (the first session's 37,273 nets); with guides on the changes alone it routes those.
# Nets with a non-default rule (the clock roots, at double spacing) keep their guides and are
# routed again as well: kept without guides, the router judged their wires against the rails at
# double spacing where, routing them, it had accepted them, and stalled at 63 markers.
# The router runs on 6 threads here, since at 14 its stubborn-tiles passes on those markers
# grew past the machine's 47 GB.
set second_cells 0
set second_nets 0
if {"electrical" in $eco_repairs && [slew_violations] > 0} {
  puts $summary "slew_violations_first_round [slew_violations]"
  set before [note_cells $block]
  set_thread_count $thread_count
  remove_fillers
  set_global_router $routing_adjustment $clock_layers
  global_route -start_incremental
  unset_dont_touch [lmap net $held {get_nets [$net getName]}]
  set held [corridor_nets $block]
  set_dont_touch [lmap net $held {get_nets [$net getName]}]
  if {[catch {repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin} message]} {
    puts "eco: second slew and capacitance repair stopped: $message"
  }
  unset_dont_touch [lmap net $held {get_nets [$net getName]}]
  set climbing [corridor_nets $block $selects]
  for {set round 0} {$round < 3} {incr round} {
    set count [drive_corridor_nets $climbing [sta::max_slew_check_limit] $eco_electrical_margin eco_second$round]
    if {!$count} break
    set climbing [corridor_nets $block $selects]
  }
  set changed_second [place_changed_cells $block $before]
  set nets_second [unroute_cell_nets $changed_second]
  set spaced_nets 0
  if {[llength $changed_second]} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" || [dict exists $nets_second [$net getName]]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set nets_second [$net getName] $net
      incr spaced_nets
    }
  }
  set second_cells [llength $changed_second]
  set second_nets [dict size $nets_second]
  puts "eco: second round, $second_cells cells and $second_nets nets to route again, $spaced_nets of them at double spacing"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion_second.rpt
  clear_global_router $clock_layers
  foreach net [$block getNets] {
    if {![dict exists $nets_second [$net getName]]} { $net clearGuides }
  }
  set violations 0
  if {$second_nets} {
    set_thread_count 6
    set violations [route_eco $block $report_dir [list -droute_end_iter 23]]
    set_thread_count $thread_count
  }
  set antenna_nets [check_route_antennas eco $report_dir/eco_antennas.txt]
  fill_rows $filler_cells
  write_layout eco $build_dir final
  extract_to $build_dir/final.spef
  foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
  puts $summary "# after the second round"
  puts $summary "second_round_cells $second_cells"
  puts $summary "second_round_nets $second_nets"
  puts $summary "second_round_double_spacing_nets $spaced_nets"
  puts $summary "router_violations $violations"
  puts $summary "antenna_nets $antenna_nets"
  report_corners eco $summary
}

puts $summary "slew_violations [slew_violations]"
close $summary
