# Column corridors

set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [ord::dbu_to_microns [$m7 getPitch]]
set m7_offset 0.016
set corridors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {[$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]

    # Count the nets that reach this column's two slices
    set nets {}
    foreach slice [$block getInsts] {
        if {[[$slice getMaster] getName] ne $slice_master} continue
        if {[[$slice getBBox] xMin] != [$box xMin]} continue
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] 1
        }
    }

    # Give each net an M7 track at the fill the router can take, and at
    # least the planned width
    set tracks [expr {max(round($corridor_min_width / $m7_pitch), int(ceil([dict size $nets] / $corridor_fill)))}]
    set span [expr {$tracks * $m7_pitch}]

    # Centre the corridor on the load and result pins
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {load_data*} $pin] && ![string match {res_data*} $pin]} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    set centre [ord::dbu_to_microns [expr {round($sum / $count)}]]

    # Put the edges midway between M7 tracks, inside the slice
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set low [expr {$m7_offset - $m7_pitch / 2 + round(($centre - $span / 2 - $m7_offset) / $m7_pitch) * $m7_pitch}]
    set low [expr {max($left, min($low, $right - $span))}]

    # Record {slice left right bottom top nets}
    lappend corridors [list [$inst getName] $low [expr {$low + $span}] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [dict size $nets]]
}
set corridors [lsort -real -index 1 $corridors]
