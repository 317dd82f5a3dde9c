# Flat timing across the hierarchy

source flow/common/kit.tcl
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_OUT FLAT_BLOCK_OUT FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL set $name"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "hsd_top"}]
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : "hsd_slice"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top/$mode.sdc"}]
set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
set block_netlist $::env(FLAT_BLOCK_OUT)/layout/final.v
set top_spef $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
set block_spef $::env(FLAT_BLOCK_OUT)/parasitics/$corner.spef
set reports $::env(FLAT_REPORTS)
set name ${mode}_[string tolower $corner]
file mkdir $reports
foreach file [list $sdc $top_netlist $block_netlist $top_spef $block_spef] {
  if {![file exists $file]} {
    puts "flat_timing: FAIL $name: $file does not exist"
    exit 1
  }
}
set failures {}

# Read the corner's Liberty and both levels' netlists
# The block's netlist defines its module, so the top links it as a hierarchical instance
# in place of its timing view.
# The RVT FF group's split XOR arcs (1111) and the kit's output-pin timing groups (1212) only warn.
puts "flat_timing: $name: reading the $corner Liberty"
suppress_msg 1111 1212
foreach lib [kit_libs $corner {L R SL}] { read_liberty $lib }
read_liberty $bank_lib
puts "flat_timing: $name: reading $top_netlist and $block_netlist"
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

# Find the block copies and any connected cell without a timing view
set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $block} { lappend copies [get_full_name $instance] }
}
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set cell [get_property $instance ref_name]
  if {[get_lib_cells -quiet */$cell] eq "" && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend missing "[get_full_name $instance] ($cell)"
  }
}
puts "flat_timing: $name: [llength $copies] copies of $block: [join $copies {, }]"
if {![llength $copies]} { lappend failures "no instance of $block in $top" }
if {[llength $missing]} {
  lappend failures "[llength $missing] connected instances without Liberty, first [lindex $missing 0]"
}

# Read the parasitics of the top and of each copy
puts "flat_timing: $name: reading $top_spef"
read_spef $top_spef
foreach copy $copies {
  puts "flat_timing: $name: reading $block_spef for $copy"
  read_spef -path $copy $block_spef
}

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
puts "flat_timing: $name: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Count drivers without parasitics that drive a load
# A port or pin that drives nothing has no net to extract, so it is listed but not counted.
proc drives_load {name} {
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} { return 0 }
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Number of loads: (\d+)} $report -> loads]} { return 1 }
  return [expr {$loads > 0}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $reports/${name}_annotation.txt w]
puts $report $annotation
set section ""
set unannotated {}
set unloaded {}
set partial {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[drives_load $driver]} { lappend unannotated $driver } else { lappend unloaded $driver }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend partial $driver
  }
}
puts $report "Drivers without a load: [llength $unloaded]"
foreach driver $unloaded { puts $report " $driver" }
close $report
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] + [llength $unloaded]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
  lappend failures "cannot read the parasitic annotation report $reports/${name}_annotation.txt"
} elseif {[llength $unannotated] + [llength $partial] > 0} {
  lappend failures "[llength $unannotated] unannotated and [llength $partial] partly annotated drivers, first\
    [lindex [concat $unannotated $partial] 0], see $reports/${name}_annotation.txt"
}
puts "flat_timing: $name: [llength $unannotated] unannotated and [llength $partial] partly annotated drivers,\
  [llength $unloaded] drivers without a load"

# Count unconstrained endpoints
# An endpoint that the SDC reaches only through false paths has no path left to time, so it is
# listed apart and not counted. So is one reached only from an unclocked port under
# set_max_delay (the reset bypass in shift mode), which check_setup counts as unconstrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set listed 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> listed
set endpoints {}
set excepted {}
set bounded {}
foreach line [split $unconstrained \n] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} continue
  set object [expr {[string first / $endpoint] >= 0 ? [get_pins -quiet $endpoint] : [get_ports -quiet $endpoint]}]
  if {$object ne "" && ![llength [find_timing_paths -to $object -unconstrained -path_delay max]]} {
    lappend excepted $endpoint
  } elseif {$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]} {
    lappend bounded $endpoint
  } else {
    lappend endpoints $endpoint
  }
}
set report [open $reports/${name}_unconstrained.txt w]
puts $report "Unconstrained endpoints: [llength $endpoints]"
foreach endpoint $endpoints { puts $report " $endpoint" }
puts $report "Endpoints reached only through false paths: [llength $excepted]"
foreach endpoint $excepted { puts $report " $endpoint" }
puts $report "Endpoints bounded only by set_max_delay: [llength $bounded]"
foreach endpoint $bounded { puts $report " $endpoint" }
close $report
if {[llength $endpoints] + [llength $excepted] + [llength $bounded] != $listed} {
  lappend failures "cannot read the unconstrained endpoint report of check_setup"
} elseif {[llength $endpoints]} {
  lappend failures "[llength $endpoints] unconstrained endpoints, first [lindex $endpoints 0],\
    see $reports/${name}_unconstrained.txt"
}
puts "flat_timing: $name: [llength $endpoints] unconstrained endpoints,\
  [llength $excepted] reached only through false paths"

# Count pins over their Liberty slew limit across the hierarchy
# Each level's own sign-off times the slice's pins with ideal input transitions, and the
# slice's timing view sets no limit on them, so only the flat netlist shows the slew that a
# top net brings to a cell inside a slice.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slews [sta::redirect_string_end]
set report [open $reports/${name}_slew.txt w]
puts $report $slews
close $report
set over [sta::max_slew_violation_count]
set listed {}
foreach line [split $slews \n] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    lappend listed [list $pin $limit $slew]
  }
}
if {[llength $listed] != $over} {
  lappend failures "cannot read the slew report $reports/${name}_slew.txt ($over over the limit,\
    [llength $listed] read)"
} elseif {$over} {
  set worst [lindex [lsort -real -decreasing -index 2 $listed] 0]
  lappend failures [format "%d pins over their slew limit, worst %s at %.1f ps against %.1f ps, see %s" $over \
    [lindex $worst 0] [lindex $worst 2] [lindex $worst 1] $reports/${name}_slew.txt]
}
puts "flat_timing: $name: $over pins over their slew limit"

# Report the worst setup and hold paths
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $reports/${name}_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $reports/${name}_hold.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $reports/${name}_summary.txt w]
foreach {figure value} [list setup_wns_ps $setup setup_tns_ps $tns hold_wns_ps $hold] {
  set line [format "%s_%s %.1f" $name $figure $value]
  puts $summary $line
  puts "flat_timing: $line"
}
close $summary
if {abs($setup) > 1e6 || abs($hold) > 1e6} { lappend failures "no path was timed" }
if {$setup < 0} { lappend failures [format "setup slack %.1f ps, see %s" $setup $reports/${name}_setup.txt] }
if {$hold < 0} { lappend failures [format "hold slack %.1f ps, see %s" $hold $reports/${name}_hold.txt] }

# Give the verdict
if {[llength $failures]} {
  foreach failure $failures { puts "flat_timing: FAIL $name: $failure" }
  exit 1
}
puts "flat_timing: $name: timing met flat, every driver annotated, every endpoint constrained and no pin over\
  its slew limit"
