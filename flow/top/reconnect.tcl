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

# Apply a list of {load_pin net} pairs; return the old and new nets, whose wires must go
proc reconnect_loads {block fixes stage} {
  set touched {}
  foreach fix $fixes {
    lassign $fix pin net_name
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "$stage: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "$stage: no pin $pin" }
    set new_net [$block findNet $net_name]
    if {$new_net eq "NULL"} { error "$stage: no net $net_name" }
    set root [[buffer_root $new_net] getName]

    # Follow a pin swap: repair may have moved the signal to another input of the cell
    if {[[buffer_root [$iterm getNet]] getName] ne $root} {
      foreach other [$inst getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        if {[[buffer_root [$other getNet]] getName] eq $root} { set iterm $other }
      }
    }
    set old_net [$iterm getNet]
    if {[[buffer_root $old_net] getName] ne $root} {
      error "$stage: no input of [$inst getName] carries the signal of $net_name"
    }
    $iterm disconnect
    $iterm connect $new_net
    lappend touched $old_net $new_net
    puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] moved from [$old_net getName] to $net_name"
  }
  return $touched
}
