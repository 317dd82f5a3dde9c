#!/usr/bin/env tclsh
# SLVT share of a netlist

set limit_pct 28.0
if {$argc != 1} {
  puts "usage: check_slvt.tcl NETLIST"
  exit 2
}
set netlist [lindex $argv 0]
puts "check_slvt: reading $netlist"
set channel [open $netlist r]
set text [read $channel]
close $channel

# Count kit cells by Vt flavour
set counts [dict create L 0 R 0 SL 0 SRAM 0]
foreach {match flavour} [regexp -all -inline -line {^\s*\\?[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(} $text] {
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "check_slvt: FAIL no ASAP7 cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_slvt: %d cells: LVT %d, RVT %d, SLVT %d, SRAM %d" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM]]

if {$share > $limit_pct} {
  puts [format "check_slvt: FAIL SLVT is %.1f%% of cells, above %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "check_slvt: SLVT is %.1f%% of cells, within %.0f%%" $share $limit_pct]
