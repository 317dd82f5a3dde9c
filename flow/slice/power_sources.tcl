# Slice supply feed points

source flow/slice/config.tcl
set top_db build/hsd_top/pdn.odb
set slice_lef $build_dir/views/hsd_slice.lef
set toml_file signoff/hsd_slice.toml
set marker "# Supply feed points"

# Read the slice's own M6 supply pins from its abstract, in slice coordinates
# The top's database may still hold an earlier abstract of the slice, so only the top's
# M7 straps are taken from it.
set channel [open $slice_lef r]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} { error "power_sources: $slice_lef has no pin $net" }
  set pins($net) {}
  set layer ""
  foreach line [split $body "\n"] {
    regexp {LAYER (\S+)} $line -> layer
    if {$layer eq "M6" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend pins($net) [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $pins($net)]} { error "power_sources: $slice_lef has no M6 shape on $net" }
}

# Take a south-row slice, since its column corridor leaves M7 without straps
read_db $top_db
set block [ord::get_db_block]
set slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $design} continue
  if {[$inst getOrient] ne "R0"} continue
  if {[odb::dbStringProperty_find $inst corridor] eq "NULL"} continue
  set slice $inst
  break
}
if {$slice eq ""} { error "power_sources: no south-row $design with a corridor in $top_db" }
set box [$slice getBBox]
set left [ord::dbu_to_microns [$box xMin]]
set bottom [ord::dbu_to_microns [$box yMin]]

# Feed each M6 pin where an M7 strap of its net crosses it
# The top lands a V6 array at each such crossing, so the slice's own drop is judged from
# where the top's via stacks stand.
foreach net {VDD VSS} {
  set points($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x0 [expr {[ord::dbu_to_microns [$wire xMin]] - $left}]
      set x1 [expr {[ord::dbu_to_microns [$wire xMax]] - $left}]
      set y0 [expr {[ord::dbu_to_microns [$wire yMin]] - $bottom}]
      set y1 [expr {[ord::dbu_to_microns [$wire yMax]] - $bottom}]
      foreach pin $pins($net) {
        lassign $pin px0 py0 px1 py1
        if {$x0 < $px0 || $x1 > $px1 || $y0 > $py0 || $y1 < $py1} continue
        lappend points($net) [list [expr {($x0 + $x1) / 2}] [expr {($py0 + $py1) / 2}]]
      }
    }
  }
  if {![llength $points($net)]} { error "power_sources: no M7 strap of $net crosses the $net pins of [$slice getName]" }
  set points($net) [lmap point [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points($net)]]] {
    format {["M6", %.3f, %.3f]} {*}$point
  }]
  puts "power_sources: $net fed at [llength $points($net)] points on [$slice getName]"
}

# Replace the feed points at the end of the sign-off configuration, inside its [power] table
set channel [open $toml_file r]
set text [read $channel]
close $channel
set cut [string first $marker $text]
if {$cut >= 0} { set text [string range $text 0 [expr {$cut - 1}]] }
if {[string first "\n\[power\]\n" $text] < 0} { error "power_sources: $toml_file has no \[power\] table to end with" }
set channel [open $toml_file w]
puts $channel [string trimright $text]
puts $channel ""
puts $channel $marker
puts $channel "# Written by flow/slice/power_sources.tcl from $slice_lef and the M7 straps over [$slice getName] in $top_db"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \["
  puts $channel "  [join $points($net) ",\n  "]"
  puts $channel "\]"
}
close $channel
puts "power_sources: wrote $toml_file"
