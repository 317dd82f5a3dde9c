# Slice scan chains

source flow/common/kit.tcl
source flow/slice/config.tcl
source flow/slice/back_end.tcl
source flow/slice/corners.tcl
set_thread_count $thread_count
read_db $build_dir/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap each flop for its scan twin
# The kit's swapMaster refuses masters with more pins, so each flop is rebuilt under its own
# name on the same nets. SDFHx1 gives QN = !D with SE low, exactly as DFFHQNx1 does.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster ${scan_flop}_$vt] $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  lappend flops $flop
}
puts "scan: swapped [llength $flops] flops for $scan_flop"

# Cut the flops into chains by location
# Chains take equal shares from west to east. Each runs south along the west half of its
# strip and back north along the east half, so that both ends lie near the spine edge.
proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}
proc serpentine {insts band southward} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row $x $inst]
  }
  set order {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$southward} { set rows [lreverse $rows] }
  set eastward 1
  foreach row $rows {
    set members [lsort -real -index 1 [lsearch -all -inline -index 0 $keyed $row]]
    if {!$eastward} { set members [lreverse $members] }
    foreach item $members { lappend order [lindex $item 2] }
    set eastward [expr {!$eastward}]
  }
  return $order
}
set by_x [lmap item [lsort -real -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]] {lindex $item 1}]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set down [serpentine [lrange $strip 0 [expr {$middle - 1}]] $scan_band 1]
  set up [serpentine [lrange $strip $middle end] $scan_band 0]
  lappend chains [concat $down $up]
}

# Stitch the chains from scan_in to scan_out
set order_file [open $build_dir/scan_chains.txt w]
puts $order_file "# chain position instance; every SDFHx1 shifts through QN, so each stage inverts"
set chain 0
foreach members $chains {
  if {[llength $members] > $scan_chain_limit} {
    error "scan: chain $chain has [llength $members] flops, more than $scan_chain_limit"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hops 0.0
  set position 0
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$position > 0} {
      lassign [center $flop] x y
      set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [center $flop] last_x last_y
    puts $order_file "$chain $position [$flop getName]"
    incr position
  }

  # Move the scan_out port buffer from the tie onto the last flop
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [$port_net getFirstOutput]
  set port_input [[$port_driver getInst] findITerm A]
  set tie_net [$port_input getNet]
  $port_input disconnect
  $port_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "scan: removed [$tie getName], the tie that held scan_out low"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "scan: chain %d has %d flops, %.0f um between them" $chain [llength $members] $hops]
  incr chain
}
close $order_file
puts "scan: wrote the chain order to $build_dir/scan_chains.txt"

# Build the scan enable tree along the chains
# Repair alone strings the 6,853 SE loads on one chain of buffers some 1.7 ns long, so each
# chain gets its own buffer, which drives one buffer for each run of neighbouring flops.
# A net must not share its buffer's name, or the SPEF reader takes its nodes for pins.
proc add_buffer {master name input_net loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x 0.0
  set y 0.0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr {$x + 0.5 * ([$box xMin] + [$box xMax])}]
    set y [expr {$y + 0.5 * ([$box yMin] + [$box yMax])}]
    $load connect $net
  }
  $buffer setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}
set enable [[$block findBTerm scan_enable] getNet]
set chain 0
foreach members $chains {
  set leaves {}
  set run {}
  foreach flop $members {
    lassign [center $flop] x y
    if {[llength $run] >= $scan_enable_run || ([llength $run] && abs($x - $run_x) + abs($y - $run_y) > $scan_enable_span)} {
      lappend leaves [add_buffer $scan_enable_leaf scan_enable_${chain}_[llength $leaves] $enable $run]
      set run {}
    }
    if {![llength $run]} { lassign [list $x $y] run_x run_y }
    lappend run [$flop findITerm SE]
  }
  lappend leaves [add_buffer $scan_enable_leaf scan_enable_${chain}_[llength $leaves] $enable $run]
  add_buffer $scan_enable_trunk scan_enable_$chain $enable $leaves
  puts "scan: scan_enable reaches chain $chain through [llength $leaves] buffers"
  incr chain
}

# Read timing views and constraints
read_kit SS {L R} 0
read_sdc constraints/hsd_slice/func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]

# Free the test and BIST selects for repair
free_mode_selects $mode_selects

# Buffer the ports that placement skipped under case analysis
# Name the buffers, since insert_buffer crashes while making a name of its own.
set index 0
foreach port [get_ports [concat $mode_selects scan_in*]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name test_input$index -net_name test_input_net$index
  incr index
}
puts "scan: buffered [join $mode_selects {, }] and scan_in"

# Legalize the wider flops
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout of the scan nets
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
puts "scan: placement legal"

# Connect the supplies of new cells
global_connect

write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"

# Report cells and placed timing
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr cells }
}
estimate_parasitics -placement
puts "scan: $cells cells without banks and taps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
