# Slice bank and supply check

source flow/common/kit.tcl
source flow/slice/config.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/global_place.odb"}]
read_db $database
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set failures {}

# Check that every bank is placed, inside the die, on the grid and legally oriented
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend banks $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name at ($x, $y) is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
  if {$orient ni {R0 MY MX R180} || ($orient ne "R0" && !$symmetric)} {
    lappend failures "$name has orientation $orient, which its LEF does not allow"
  }
}
puts "check_layout: [llength $banks] banks"
if {[llength $banks] != 8} {
  lappend failures "expected 8 banks, found [llength $banks]"
}

# Check that no two banks overlap
foreach first $banks {
  foreach second $banks {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# Find supply pins off their nets
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
puts "check_layout: $open unconnected supply pins"

# Check the grids; cells that global placement has not yet put on rows are left out
set grid_options {}
if {[catch {check_placement}]} {
  set grid_options -floorplanning
  puts "check_layout: cells not yet legal, checking the grid without them"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "check_layout: FAIL $failure" }
  exit 1
}
puts "check_layout: banks legal and every supply pin connected"
