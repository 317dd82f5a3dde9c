# Column corridors

set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [ord::dbu_to_microns [$m7 getPitch]]
set m7_offset 0.016

# Tracks that one kept pair of M7 straps takes, with the wide-metal spacing on both sides
set strap_width [dict get $m7_strap -width]
set strap_pitch [dict get $m7_strap -pitch]
set pair_width [expr {2 * $strap_width + [dict get $m7_strap -spacing] + 2 * ($m7_wide_spacing + $m7_pitch / 4)}]
set pair_tracks [expr {int(ceil($pair_width / $m7_pitch))}]

# Size a corridor for its nets at the fill the router can take, plus the
# strap pairs that stay inside it, and return its width in tracks
proc corridor_tracks {nets min_tracks} {
    global corridor_fill m7_pitch strap_pitch corridor_strap_step pair_tracks
    set signal [expr {max($min_tracks, int(ceil($nets / $corridor_fill)))}]
    set pairs [expr {int(ceil($signal * $m7_pitch / ($strap_pitch * $corridor_strap_step)))}]
    return [expr {$signal + $pairs * $pair_tracks}]
}

# Place a corridor of some tracks around a centre, its edges midway between
# M7 tracks and inside the slice, and return {low high}
proc corridor_span {centre tracks left right} {
    global m7_pitch m7_offset
    set span [expr {$tracks * $m7_pitch}]
    set low [expr {$m7_offset - $m7_pitch / 2 + round(($centre - $span / 2 - $m7_offset) / $m7_pitch) * $m7_pitch}]
    set low [expr {max($left, min($low, $right - $span))}]
    return [list $low [expr {$low + $span}]]
}

set corridors {}
set scan_corridors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {[$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]

    # Sort the nets that reach this column's two slices. A net that also
    # reaches another column's slice (clock, test mode, scan enable) crosses
    # the south row once for the whole die and is left out. A net straight to
    # a top port (the scan chain ends) has no column stage in the spine to
    # turn along it, so it needs its own way down above its pin.
    set column_nets {}
    set port_nets {}
    foreach slice [$block getInsts] {
        if {[[$slice getMaster] getName] ne $slice_master} continue
        if {[[$slice getBBox] xMin] != [$box xMin]} continue
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set shared 0
            foreach other [$net getITerms] {
                set other_box [[$other getInst] getBBox]
                if {[[[$other getInst] getMaster] getName] eq $slice_master && [$other_box xMin] != [$box xMin]} {
                    set shared 1
                }
            }
            if {$shared} continue
            if {[llength [$net getBTerms]]} {
                dict set port_nets [$net getName] 1
            } else {
                dict set column_nets [$net getName] 1
            }
        }
    }

    # Find where those nets meet this slice's pin edge
    set column_sum 0.0
    set column_count 0
    set port_low ""
    set port_high ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        if {[dict exists $column_nets [$net getName]]} {
            set column_sum [expr {$column_sum + $x}]
            incr column_count
        } elseif {[dict exists $port_nets [$net getName]]} {
            set port_low [expr {$port_low eq "" ? $x : min($port_low, $x)}]
            set port_high [expr {$port_high eq "" ? $x : max($port_high, $x)}]
        }
    }
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]

    # Centre the column corridor on the pins of the column stage's nets,
    # at least the planned width
    set tracks [corridor_tracks [dict size $column_nets] [expr {round($corridor_min_width / $m7_pitch)}]]
    lassign [corridor_span [expr {$column_sum / $column_count}] $tracks $left $right] low high
    lappend corridors [list [$inst getName] $low $high $bottom $top [dict size $column_nets]]

    # Put the scan corridor over the pins of the port nets, with a margin on
    # each side
    if {$port_low eq ""} continue
    set pin_tracks [expr {int(ceil(($port_high - $port_low + 2 * $scan_corridor_margin) / $m7_pitch))}]
    set tracks [expr {max($pin_tracks, [corridor_tracks [dict size $port_nets] 0])}]
    lassign [corridor_span [expr {($port_low + $port_high) / 2}] $tracks $left $right] low high
    if {$low < [lindex $corridors end 2]} {
        error "corridors: scan corridor of [$inst getName] overlaps its column corridor"
    }
    lappend scan_corridors [list [$inst getName] $low $high $bottom $top [dict size $port_nets]]
}
set corridors [lsort -real -index 1 $corridors]
set scan_corridors [lsort -real -index 1 $scan_corridors]
