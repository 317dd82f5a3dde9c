# Slice pins on the spine edge

# Group the ports by interface, in order along the edge
set groups {
  {load_*}
  {cfg_*}
  {ctl_* perf_*}
  {res_*}
  {bist_*}
  {scan_* test_mode}
  {clk}
  {rst_n}
}
set ordered {}
set group_sizes {}
set placed {}
foreach group $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $group {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend names $name
        dict set placed $name 1
      }
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
  lappend group_sizes [llength $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] belongs to no group"
  }
}

# Collect the M5 tracks along the north edge that clear the straps
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set strap_width [dict get $m5_strap -width]
set strap_pair [expr {2 * $strap_width + [dict get $m5_strap -spacing]}]
set strap_pitch [dict get $m5_strap -pitch]
set strap_start [expr {double([[$block getCoreArea] xMin]) / $dbu + [dict get $m5_strap -offset]}]
set tracks {}
for {set x 0.012} {$x < $die_ux - 2.0} {set x [expr {$x + 0.048}]} {
  if {$x < 2.0} continue
  set into_pattern [expr {fmod($x - $strap_start + 10 * $strap_pitch, $strap_pitch)}]
  if {$into_pattern > $strap_pitch - 0.1 || $into_pattern < $strap_pair + 0.1} continue
  lappend tracks $x
}

# Spread the pins evenly, with a gap of four steps between groups
set group_gap 4
set steps [expr {[llength $ordered] + $group_gap * ([llength $groups] - 1)}]
set stride [expr {double([llength $tracks] - 1) / ($steps - 1)}]
if {$stride < 2.0} {
  error "pins: [llength $ordered] pins do not fit on [llength $tracks] free tracks"
}
puts [format "pins: %d pins on %d free %s tracks, one every %.2f tracks" \
  [llength $ordered] [llength $tracks] $pin_layer $stride]
set pin_y [expr {$die_uy - 0.096}]
set step 0
set index 0
foreach size $group_sizes {
  for {set i 0} {$i < $size} {incr i} {
    set x [lindex $tracks [expr {round($step * $stride)}]]
    place_pin -pin_name [lindex $ordered $index] -layer $pin_layer -location [list $x $pin_y] \
      -pin_size {0.024 0.192}
    incr step
    incr index
  }
  incr step $group_gap
}
puts "pins: placed [llength $ordered] pins in [llength $groups] groups"
