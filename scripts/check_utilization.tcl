# Partition utilization of a slice

source flow/common/kit.tcl
source flow/common/read_layout.tcl

# Read the layout
read_layout check_utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "check_utilization: FAIL the layout has no core area"
  exit 1
}
set utilization [expr {100.0 * $area / $core_area}]
puts [format "check_utilization: %.1f um2 of cells and macros in a %.1f um2 core" $area $core_area]

# Choose the band from the stage that the caller names
# A placed slice does not yet hold its scan, tree and hold cells, for which the outline reserves
# about seven points of the core, so it gets 7 points either side. A routed slice gets 1 point,
# and a layout called routed must carry signal wires.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set target_pct 53.0
if {$stage eq "routed"} {
  set tolerance_pct 1.0
} elseif {$stage eq "placed"} {
  set tolerance_pct 7.0
} else {
  puts "check_utilization: FAIL STAGE must be placed or routed, not '$stage'"
  exit 1
}
puts "check_utilization: $stage layout, $routed_nets signal nets with wires"
if {$stage eq "routed" && $routed_nets == 0} {
  puts "check_utilization: FAIL the routed layout has no signal wires"
  exit 1
}

if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts [format "check_utilization: FAIL utilization %.1f%% of the %s slice is outside %.0f%% +/- %.1f" \
    $utilization $stage $target_pct $tolerance_pct]
  exit 1
}
puts [format "check_utilization: utilization %.1f%% of the %s slice within %.0f%% +/- %.1f" \
  $utilization $stage $target_pct $tolerance_pct]
