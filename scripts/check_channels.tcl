# Channel width check

set limit [expr {[info exists ::env(CHANNELS_LIMIT)] ? $::env(CHANNELS_LIMIT) : 12.0}]
set master_name [expr {[info exists ::env(CHANNELS_MASTER)] ? $::env(CHANNELS_MASTER) : "hsd_slice"}]

# Read the placed database, or a DEF with the LEF of its slice
if {[info exists ::env(CHANNELS_DB)]} {
    puts "check_channels: reading $::env(CHANNELS_DB)"
    read_db $::env(CHANNELS_DB)
} elseif {[info exists ::env(CHANNELS_DEF)]} {
    puts "check_channels: reading $::env(CHANNELS_DEF)"
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    foreach lef $::env(CHANNELS_LEF) { read_lef $lef }
    read_def $::env(CHANNELS_DEF)
} else {
    puts "check_channels: FAIL, set CHANNELS_DB or CHANNELS_DEF"
    exit 1
}
set block [ord::get_db_block]

# Collect the slice outlines
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![$inst isPlaced]} {
        puts "check_channels: FAIL, [$inst getName] is not placed"
        exit 1
    }
    set box [$inst getBBox]
    lappend slices [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }]]
}
puts "check_channels: [llength $slices] $master_name instances, limit $limit um"
if {[llength $slices] < 2} {
    puts "check_channels: FAIL, fewer than two slices"
    exit 1
}

# Measure the gap from each slice to its nearest facing neighbour east and north
set failures 0
set joined {}
foreach this $slices {
    lassign $this name x1 y1 x2 y2
    foreach direction {east north} {
        set nearest {}
        foreach other $slices {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$other_name eq $name} continue
            if {$direction eq "east"} {
                if {$oy2 <= $y1 || $oy1 >= $y2 || $ox1 < $x1} continue
                set gap [expr {$ox1 - $x2}]
            } else {
                if {$ox2 <= $x1 || $ox1 >= $x2 || $oy1 < $y1} continue
                set gap [expr {$oy1 - $y2}]
            }
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $other_name $gap]
            }
        }
        if {$nearest eq ""} continue
        lassign $nearest other_name gap
        set verdict ok
        if {$gap < 0} {
            set verdict "FAIL, overlap"
            incr failures
        } elseif {$gap > $limit + 1e-6} {
            set verdict "FAIL, over $limit um"
            incr failures
        } else {
            lappend joined [list $name $other_name]
        }
        puts [format "check_channels: %-12s to %-12s %-5s %7.3f um %s" $name $other_name $direction $gap $verdict]
    }
}

# Check the slices form one array through channels within the limit
set reached [list [lindex $slices 0 0]]
set grown 1
while {$grown} {
    set grown 0
    foreach pair $joined {
        lassign $pair a b
        if {($a in $reached) != ($b in $reached)} {
            lappend reached [expr {$a in $reached ? $b : $a}]
            set grown 1
        }
    }
}
if {[llength $reached] != [llength $slices]} {
    puts "check_channels: FAIL, [expr {[llength $slices] - [llength $reached]}] slices stand apart from the array"
    incr failures
}

if {$failures} {
    puts "check_channels: FAIL, $failures channel failures"
    exit 1
}
puts "check_channels: PASS, every channel is at most $limit um"
