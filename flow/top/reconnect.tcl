# Move loads onto an equal net nearer them
# Repair buffers a high-fanout net as a chain in placement order, so a load next to the
# net's root can hang at the end of a chain that runs hundreds of microns away and back.
# The new net must be the same signal: both must lead back through buffers to one driver.
# Used before global routing (moves found at placement) and by the ECO on the routed top.

proc buffer_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Driver instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Manhattan distance between two instances, in database units
proc inst_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Apply a list of {port signal} pairs to the gates that drive the ports; return the old and
# new nets, whose wires must go
# The port gate is the cell behind the port's output buffers. A signal given by net name moves
# the gate's input that carries it onto that net. The signal "nearer" moves every input that
# hangs at the end of a buffer chain onto the chain's root where the root lies nearer the gate
# than the chain's last buffer.
proc reconnect_loads {block fixes stage} {
  set touched {}
  foreach fix $fixes {
    lassign $fix port signal
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "$stage: no port $port" }
    set gate [net_driver [$bterm getNet]]
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
      set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL"} { error "$stage: no gate drives $port" }

    set moves {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set root [buffer_root $net]
      if {$signal eq "nearer"} {
        set last [net_driver $net]
        set first [net_driver $root]
        if {$root ne $net && $first ne "NULL" && [inst_distance $first $gate] < [inst_distance $last $gate]} {
          lappend moves $iterm $root
        }
      } else {
        set new_net [$block findNet $signal]
        if {$new_net eq "NULL"} { error "$stage: no net $signal" }
        if {[[buffer_root $new_net] getName] eq [$root getName] && $net ne $new_net} {
          lappend moves $iterm $new_net
        }
      }
    }
    if {$signal ne "nearer" && ![llength $moves]} {
      error "$stage: no input of [$gate getName], the gate of $port, carries the signal of $signal"
    }
    if {![llength $moves]} { puts "$stage: $port: no input of [$gate getName] hangs farther than its root" }

    foreach {iterm new_net} $moves {
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $new_net
      lappend touched $old_net $new_net
      puts "$stage: $port: [$gate getName]/[[$iterm getMTerm] getName] moved from [$old_net getName] to [$new_net getName]"
    }
  }
  return $touched
}
