# Top pin order

set interface_doc doc/interface.rst
set edge_margin 5.0
set group_gap 2.0
set side_tracks 9
set m5_pitch 0.048
set m5_offset 0.012

# Read the port table, so that the pins follow the interface definition
set table {}
set in_ports 0
set doc [open $interface_doc]
while {[gets $doc line] >= 0} {
    if {[string match "Ports of hsd_top*" $line]} { set in_ports 1 }
    if {$in_ports && [string match "Clocks and resets*" $line]} { break }
    if {$in_ports && [regexp {^([a-z_]+)(?:\[(\d+):(\d+)\])?\s+(in|out)\s} $line -> name high low direction]} {
        lappend table $name [expr {$high eq "" ? -1 : $high}] [expr {$low eq "" ? -1 : $low}]
    }
}
close $doc
puts "pin_order: [expr {[llength $table] / 3}] ports in $interface_doc"

# Sort ports into interface groups, in edge order from west to east
set groups {plane cand axil jtag scan clocks}
proc port_group {name} {
    switch -glob -- $name {
        s_axis_plane_* { return plane }
        m_axis_cand_*  { return cand }
        s_axil_*       { return axil }
        tck - tms - tdi - tdo - trst_n { return jtag }
        scan_* - test_mode { return scan }
        clk - rst_n - axil_clk - axil_rst_n { return clocks }
    }
    error "pin_order: port $name belongs to no interface group"
}
foreach group $groups { set bits($group) {} }
foreach {name high low} $table {
    set group [port_group $name]
    if {$high < 0} {
        lappend bits($group) $name
    } else {
        for {set i $low} {$i <= $high} {incr i} { lappend bits($group) "$name\[$i\]" }
    }
}

# Check the table against the netlist
set block [ord::get_db_block]
set listed {}
foreach group $groups { set listed [concat $listed $bits($group)] }
set netlist_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend netlist_ports [$bterm getName]
}
set missing {}
foreach port $listed {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
}
set unlisted {}
foreach port $netlist_ports {
    if {$port ni $listed} { lappend unlisted $port }
}
if {[llength $missing] || [llength $unlisted]} {
    error "pin_order: table and netlist differ: missing in netlist {$missing}, not in the table {$unlisted}"
}

# Count the pins against the edge
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set edge [expr {$die_right - $die_left}]
set pin_count [llength $listed]
set tracks [expr {int($edge / $m5_pitch)}]
set side_count [expr {$pin_count - [llength $bits(plane)]}]
puts [format "pin_order: %d pins on a %.3f um edge, %d M5 tracks (%.1f a pin)" \
    $pin_count $edge $tracks [expr {double($tracks) / $pin_count}]]

# Keep the pins clear of the M5 strap pairs
# The straps run down to the bottom rails, and their ends and V4 cuts lie within a pin's
# length. Pins on or beside a strap left 108 router violations along the edge (route run
# 11), so each pin takes a track at least strap_clearance from every pair.
set strap_clearance 0.1
set strap_pitch [dict get $m5_strap -pitch]
set strap_width [dict get $m5_strap -width]
set blocked_low [expr {[dict get $m5_strap -offset] - $strap_width / 2 - $strap_clearance}]
set blocked_width [expr {2 * $strap_width + [dict get $m5_strap -spacing] + 2 * $strap_clearance}]
proc clear_of_straps {x} {
    upvar #0 strap_pitch pitch blocked_low low blocked_width width
    set into [expr {fmod($x - $low + 100 * $pitch, $pitch)}]
    return [expr {$into >= $width}]
}

# Centre the plane bus under the four columns and give it the widest pitch
# that leaves room east of it for the other interfaces; the side groups
# stretch by the tracks that the straps take
set side_pitch [expr {$side_tracks * $m5_pitch}]
set side_length [expr {($side_count * $side_pitch + $blocked_width * $side_count * $side_pitch / $strap_pitch) \
    + ([llength $groups] - 1) * $group_gap}]
set centre [expr {($die_left + $die_right) / 2.0}]
set plane_room [expr {$die_right - $edge_margin - $side_length - $centre}]
set plane_tracks [expr {int(2.0 * $plane_room / ([llength $bits(plane)] - 1) / $m5_pitch)}]
if {$plane_tracks < 2} {
    error "pin_order: the south edge is too short for $pin_count pins"
}
set plane_pitch [expr {$plane_tracks * $m5_pitch}]
puts [format "pin_order: plane bus %d pins at %.3f um (%d tracks), others %d pins at %.3f um (%d tracks)" \
    [llength $bits(plane)] $plane_pitch $plane_tracks $side_count $side_pitch $side_tracks]

# Snap to an M5 track
proc on_track {x} {
    upvar m5_pitch pitch m5_offset offset
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# Move a track east of the straps, or to the nearest clear track
proc next_clear {x} {
    upvar #0 m5_pitch pitch
    while {![clear_of_straps $x]} { set x [expr {$x + $pitch}] }
    return $x
}
proc nearest_clear {x} {
    upvar #0 m5_pitch pitch
    for {set step 0} {1} {incr step} {
        foreach candidate [list [expr {$x - $step * $pitch}] [expr {$x + $step * $pitch}]] {
            if {[clear_of_straps $candidate]} { return $candidate }
        }
    }
}

# Place the pins
# The plane bus keeps its pitch, each pin on the clear track nearest its place. The other
# groups run on from clear track to clear track.
set x [on_track [expr {$centre - ([llength $bits(plane)] - 1) * $plane_pitch / 2.0}]]
set first_x [nearest_clear $x]
foreach group $groups {
    set pitch [expr {$group eq "plane" ? $plane_pitch : $side_pitch}]
    set ideal $x
    set x [expr {$group eq "plane" ? [nearest_clear $x] : [next_clear $x]}]
    set group_start $x
    foreach bit $bits($group) {
        place_pin -pin_name $bit -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary -placed_status
        set last_x $x
        if {$group eq "plane"} {
            set ideal [expr {$ideal + $pitch}]
            set x [nearest_clear $ideal]
        } else {
            set x [next_clear [expr {$x + $pitch}]]
        }
    }
    puts [format "pin_order: %-6s %3d pins from x = %7.3f to %7.3f um" \
        $group [llength $bits($group)] $group_start $last_x]
    set x [on_track [expr {$last_x + $group_gap + $side_pitch}]]
}
if {$first_x < $die_left + $edge_margin || $last_x > $die_right - $edge_margin} {
    error "pin_order: pins run from $first_x to $last_x um, past the edge margin"
}
