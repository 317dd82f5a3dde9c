# Bank placement

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "macros: expected 8 instances of $bank_master, found [llength $banks]"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Size the bands west and east of the columns
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set side_band [expr {($core_ux - $core_lx - 4 * $bank_width - 2 * $bank_channel) / 2}]
if {$side_band < 2 * $bank_halo} {
  error "macros: the core is too narrow for four bank columns and two channels"
}

# Keep x on the site grid, and y on a 2.16 um grid so that the bank pins meet M4 tracks and rows
proc on_site {x} { return [expr {ceil($x / 0.054 - 1e-6) * 0.054}] }
set x0 [on_site [expr {$core_lx + $side_band}]]
set x1 [on_site [expr {$x0 + $bank_width + $bank_channel}]]
set x2 [on_site [expr {$x1 + $bank_width}]]
set x3 [on_site [expr {$x2 + $bank_width + $bank_channel}]]
set column_x [list $x0 $x1 $x2 $x3]
set upper_y [expr {floor(($core_uy - $spine_strip - $bank_height) / 2.16) * 2.16}]
set lower_y [expr {floor(($upper_y - $bank_height) / 2.16) * 2.16}]
set row_y [list $upper_y $lower_y]

# Place two facing pairs of columns, two banks a column, pins into the pair's channel
set orients {MY R0 MY R0}
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set x [lindex $column_x $column]
  set y [lindex $row_y [expr {$index % 2}]]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orients $column] -exact
  puts [format "macros: %s at (%.3f, %.3f) %s" $name $x $y [lindex $orients $column]]
}
