# Drivers of the nets that climb the corridors

# The nets with a pin below a slice and a pin above it, across its width: they climb a corridor
# on M7 over the slice, where no row stands.
proc corridor_nets {block {skip {}}} {
  global slice_master
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { lappend boxes [$inst getBBox] }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[dict exists $skip [$net getName]]} continue
    set box [$net getTermBBox]
    foreach slice $boxes {
      if {[$box yMin] < [$slice yMin] && [$box yMax] > [$slice yMax] && [$box xMin] <= [$slice xMax] \
          && [$box xMax] >= [$slice xMin]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# The nets of the buffer trees below some ports
# The mode selects are constant in every mode's SDC, so sign-off times no slew on them, and
# their climbs need no stronger driver.
proc buffer_tree_nets {block ports} {
  set nets {}
  set todo {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend todo [$bterm getNet] }
  }
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)x} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return $nets
}

# Worst slew on a net's cell pins, in ps
# A slice's pins are left out: the slice's Liberty view sets no slew limit on them, so sign-off
# judges none there. Counted, the scan inputs' climbs read 0.8 to 1.9 ns at the slices' pins
# (the wire's own resistance, which no driver size changes), and the release run's ECO took
# their input buffers along the south edge to BUFx24 and strengthened 113 drivers in all (62 in
# route run 15's second ECO); the router could not wire the larger cells there (992 markers
# after 23 passes, most of them at x = 500 to 650 um in the band).
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Strengthen the driver of each corridor net whose slew comes within the margin of the limit
# A corridor net's wire runs about 166 um on M7 between rows of parallel wires, and extraction
# gives it about 0.30 fF/um, twice the estimate, so that a BUFx2 left by synthesis broke the
# 0.32 ns limit at SS (route run 15: 0.43 ns at u_base_2/_1469_/B). Repair cannot buffer such a
# net midway, since no row stands over the slice: the buffers that route run 15's ECO put there
# were legalized at the driver's end and made the slew worse (0.46 ns). A buffer or inverter
# driver becomes a stronger one of its kind, and any other driver gets a BUFx12 beside it.
# Returns the number of drivers changed.
proc drive_corridor_nets {nets limit_ps margin_pct prefix} {
  set threshold [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
  set changed 0
  foreach net $nets {
    set worst [net_worst_slew $net]
    if {$worst <= $threshold} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "%s: %s (%.1f ps) has no cell driver, left" $prefix [$net getName] $worst]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      puts [format "%s: %s (%.1f ps) is driven by the slice pin %s, left" $prefix [$net getName] $worst $name]
      continue
    }
    set stronger ""
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master match size vt]} {
      if {$size < 12} { set stronger BUFx12_ASAP7_75t_$vt } elseif {$size < 16} { set stronger BUFx16f_ASAP7_75t_$vt } \
        elseif {$size < 24} { set stronger BUFx24_ASAP7_75t_$vt }
    } elseif {[regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} $master match size vt]} {
      if {$size < 11} { set stronger INVx11_ASAP7_75t_$vt } elseif {$size < 13} { set stronger INVx13_ASAP7_75t_$vt }
    }
    if {$stronger ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $stronger] 0]
      puts [format "%s: %s (%.1f ps): %s from %s to %s" $prefix [$net getName] $worst $name $master $stronger]
    } elseif {[regexp {^(BUF|INV)x} $master]} {
      # The strongest driver already: a second one where the net turns into the corridor
      # Route run 15's second ECO left net26925 at 0.36 ns with a BUFx24 in the spine 55 um
      # west of the corridor that it climbs. A buffer at the corridor's head, in the driver's
      # row above the farthest load, drives the climb alone.
      lassign [$inst getLocation] x y
      set far_x $x
      set far_dy -1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_y - $y) > $far_dy} {
          set far_dy [expr {abs($load_y - $y)}]
          set far_x $load_x
        }
      }
      if {abs($far_x - $x) < [ord::microns_to_dbu 10.0]} {
        puts [format "%s: %s (%.1f ps): %s is already a %s above its corridor, left" $prefix [$net getName] $worst \
          $name $master]
        continue
      }
      set buffer ${prefix}_head$changed
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells $master] 0] \
        -location [list [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $y]] -buffer_name $buffer \
        -net_name ${prefix}_head_net$changed
      puts [format "%s: %s (%.1f ps): %s drives it through %s at the corridor's head" $prefix [$net getName] \
        $worst $name $buffer]
    } else {
      lassign [$inst getLocation] x y
      set buffer ${prefix}_drive$changed
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells BUFx12_ASAP7_75t_R] 0] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer \
        -net_name ${prefix}_drive_net$changed
      puts [format "%s: %s (%.1f ps): %s drives it through %s" $prefix [$net getName] $worst $name $buffer]
    }
    incr changed
  }
  return $changed
}

# Pins over their slew limit at any corner, on the parasitics that the session holds
proc slew_violations {} { return [sta::max_slew_violation_count] }
