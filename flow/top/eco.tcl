# Top timing ECO on the routed database, first session: repair on the route stage's
# parasitics, route the whole top again and extract
# The second session (flow/top/eco_second.tcl) repairs what the new wires break, and the third
# (flow/top/eco_vt.tcl) swaps threshold voltages; see flow/top/eco_session.tcl.

set eco_db build/hsd_top/route.odb
set eco_spef build/hsd_top/route.spef
source flow/top/eco_session.tcl
set summary [open $report_dir/eco_summary.txt w]
puts $summary "# before"
report_corners eco $summary
report_tree eco $summary
puts $summary "slew_violations [slew_violations]"

# Note every cell and where it stands
set before [note_cells $block]

# Open the routing for changes, with the global router's model of the top (M8 blocked,
# M7 kept whole over the slices)
remove_fillers
set_global_router $routing_adjustment $clock_layers
global_route -start_incremental

# Move the listed loads onto an equal net nearer them
set reconnected [reconnect_loads $block $eco_reconnect eco]

# Balance the tree on the routed parasitics, and read the port budgets again against it
if {"clock" in $eco_repairs} {
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set slice_latency [view_latency $slice_lib(SS)]
  if {$slice_latency eq ""} { set slice_latency 0.0 }
  balance_routed_tree $block $slice_latency clk_eco_pad
  read_sdc $sdc_file
  free_mode_selects $mode_selects $reset_ports
  foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }
  report_tree eco $summary
}

# Buffer the listed hold endpoints
insert_hold_buffers $eco_hold_buffers

# Repair slew and capacitance on the routed parasitics
# Route run 14's routed top broke the 0.32 ns slew limit at 9 pins at SS (corridor wires and a
# column bus), which global route had met with a quarter of the limit in hand.
# Repair leaves the corridor nets to drive_corridor_nets (flow/top/corridor_drive.tcl), and
# keeps them through setup repair, since it cannot buffer them midway either. The mode
# selects' nets are held too, but not strengthened.
set selects [buffer_tree_nets $block $mode_selects]
set climbing [corridor_nets $block $selects]
set held [corridor_nets $block]
puts "eco: [llength $climbing] nets climb the corridors"
if {"electrical" in $eco_repairs} {
  set_dont_touch [lmap net $held {get_nets [$net getName]}]
  if {[catch {repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin} message]} {
    puts "eco: slew and capacitance repair stopped: $message"
  } else {
    puts "eco: repaired slew and capacitance"
  }
  unset_dont_touch [lmap net $held {get_nets [$net getName]}]
  # A driver made the strongest in one round gets a buffer at the corridor's head in the next
  set strengthened 0
  for {set round 0} {$round < 3} {incr round} {
    set count [drive_corridor_nets $climbing [sta::max_slew_check_limit] $eco_electrical_margin eco$round]
    incr strengthened $count
    if {!$count} break
    set climbing [corridor_nets $block $selects]
  }
  puts "eco: $strengthened corridor net drivers strengthened"
  set held [corridor_nets $block]
  set_dont_touch [lmap net $held {get_nets [$net getName]}]
}

# Repair setup, then hold with setup kept
# Buffering builds its trees from the global routes, and on route run 14's database that stopped
# in the first move with RSZ-0074 (a two-pin net whose guides reach one pin). Sizing, Vt and pin
# swaps need no tree: on the same database they took setup from -17.1 to +16.1 ps at SS with 13
# cells, so repair falls back to them.
if {"setup" in $eco_repairs} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100} message]} {
    puts "eco: setup repair with buffering stopped ($message); repairing by sizing and swaps"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }
  puts "eco: repaired setup"
}
if {"electrical" in $eco_repairs} { unset_dont_touch [lmap net $held {get_nets [$net getName]}] }
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  puts "eco: repaired hold"
}

# Place only new and resized cells
set changed [place_changed_cells $block $before]

# Unroute the nets of changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net $reconnected { dict set nets [$net getName] $net }
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

# Route the whole top again from its guides, on M2 to M7
# The incremental global route renews the guides of the changed nets; every other net keeps the
# guides that the global route stage stored. Routing only the changes served route run 15 (1,741
# markers to 0 in seven passes), but on the release run's layout the router stalled three times
# in the band's lowest rows: at 727 markers (commit d06f2ba), 703, and 671 in a trial with a
# free site beside each new cell, so neither the changes' wires nor abutting new cells were the
# cause. The route stage, from the guides alone, took the same layout to 0 markers in 20 passes.
# So every signal and clock net loses its wires, and the router runs from the guides as the
# route stage runs it (70 minutes on 14 threads for the release's route stage).
# With nothing changed, the routed wires stand as they are and the router does not run.
# The incremental route of route run 14's 414 nets ended in congestion (GRT-0116), which the
# detailed router then resolves, so it may end so.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
clear_global_router $clock_layers
set violations 0
set unrouted 0
if {[dict size $nets]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted }
  }
}
puts "eco: $unrouted nets lose their wires and are routed from their guides"

# Route on the route stage's thread count and passes, since the router visits the whole die
set_thread_count 14
if {[dict size $nets]} { set violations [route_eco $block $report_dir {}] }

# Route the nets at the markers again
# At the top the markers that stay are shorts of spine nets at a slice's pin strip, which
# their guides cross, and in route run 13 two rounds took them from 3 to 5, so the top runs none.
set violations [reroute_marked_nets $block $report_dir $violations 0]

# Check antennas on the rerouted nets
set antenna_nets [check_route_antennas eco $report_dir/eco_antennas.txt]

# Fill the rows again
fill_rows $filler_cells

# Write the hand-off layout before extraction
write_layout eco $build_dir final

# Extract and report
extract_to $build_dir/final.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
puts $summary "# after routing"
report_corners eco $summary

puts $summary "cells_changed [llength $changed]"
puts $summary "nets_rerouted [dict size $nets]"
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "slew_violations [slew_violations]"
close $summary
