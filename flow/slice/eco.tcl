# Slice timing ECO

source flow/common/kit.tcl
source flow/slice/config.tcl
source flow/slice/back_end.tcl
source flow/slice/corners.tcl
source flow/slice/eco_list.tcl
set_thread_count $thread_count
read_db $build_dir/route.odb
read_corners $repair_vts
set ::clock_tree_built 1
read_sdc constraints/hsd_slice/func.sdc
free_mode_selects $mode_selects
foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }

# Time bist_en again
# Shift mode holds scan_enable and test_mode but leaves bist_en free, so sign-off times its
# paths there. The false path from every select in the earlier stages kept them from hold repair.
unset_path_exceptions -from [get_ports bist_en]

set block [ord::get_db_block]
set report_dir $build_dir/reports
set summary [open $report_dir/eco_summary.txt w]
puts $summary "# before"
report_corners eco $summary

# Set layers and the track reserve
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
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

# Repair slew and capacitance on the routed wires
# Repair before routing judged the scan enable nets by estimated wires, and the routed ones
# broke the slew limit at 10 pins (0.42 ns against 0.32, the slice's third route run).
if {"design" in $eco_repairs} {
  repair_design -slew_margin 20 -cap_margin 20
  puts "eco: repaired slew and capacitance"
}

# Repair setup and hold as listed
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  puts "eco: repaired setup"
}

# Hold buffers keep 16 ps of setup slack, the setup margin and 11 ps more. Port paths count
# from the register nearest the mean clock arrival, and sign-off, with one corner a session,
# picks another one than this session does. At SS its register was clocked 10.7 ps later, so
# an input path that read 11.1 ps here had 0.4 ps at sign-off.
set hold_setup_margin [expr {$setup_margin + 11}]
if {"hold" in $eco_repairs} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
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
set changed_nets [dict size $nets]

# Unroute the nets of their neighbours
# A new cell changes the pin access of the cells beside it. A net that kept its wires then
# reached a neighbour's pin at an access point that no longer stood, and the router stopped
# with DRT-1231 half an hour in (a scan flop's SI beside a hold buffer, the slice's third
# route run) and began again from its first pass. The nets of every cell in the same or the
# next row within half a micron of a changed cell are routed afresh with the changed ones.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {[$block micronsToDbu 0.5]}]
set rows {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $near]} continue
    foreach entry [dict get $rows $near] {
      lassign $entry xlo xhi other
      if {$xhi < $low || $xlo > $high || $other in $changed} continue
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
  }
}
puts "eco: $neighbours cells beside them"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again ($changed_nets of changed cells)"

# Route the changes
# The router can stop with pins that have no access point (DRT-1231) on nets that kept their
# wires. Those nets lose their wires too, and the router runs again.
# With nothing changed, the routed wires stand as they are and the router does not run.
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Route on 14 threads, pinned so that it repeats, since the router visits the whole slice
# (its first pass took 17 minutes on 6 threads in the slice's third route run)
set_thread_count 14
set violations 0
for {set attempt 1} {[dict size $nets]} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
  set routing [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$routing\n$message"]
  if {![llength $pins] || $attempt == 3} { error "eco: detailed routing failed: $message" }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: unrouted [$net getName], since $pin had no access point"
  }
}
if {[dict size $nets]} { set violations [detailed_route_num_drvs] }

# Route the nets at the markers again
# The router's repair passes also rip up untouched neighbours and clock nets, and can stop on
# markers that no later pass clears (42 in the slice's third route run, most on clock nets
# beside the rails). Those nets lose their wires and are routed afresh, up to twice.
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set marked {}
  set channel [open $report_dir/eco_drc.rpt r]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] $net }
  }
  close $channel
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: round $round routes the [dict size $marked] nets at $violations markers afresh"
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "eco: $violations violations left by the router"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the layout before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
puts "eco: wrote $build_dir/final.odb, final.def and final.v"

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
puts $summary "# after"
puts $summary "cells_changed [llength $changed]"
puts $summary "nets_rerouted [dict size $nets]"
puts $summary "router_violations $violations"
report_corners eco $summary
close $summary
