# Top floorplan

source flow/common/kit.tcl
source flow/top/config.tcl

# Read the design
read_kit SS {L R}
read_lef $slice_lef
read_liberty $slice_lib(SS)
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
puts "floorplan: slice views from $views_dir"

# Find the slices and their index
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "floorplan: no slice index in [$inst getName]"
    }
    lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
    error "floorplan: expected 8 $slice_master instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
puts "floorplan: slice outline $slice_width x $slice_height um"

# Derive the die from the slice outline: four slices and three channels
# across, two slices, the spine and the south band up, at 2:1
set channel [expr {floor($channel_limit / $x_step) * $x_step}]
set spine [expr {floor($channel_limit / $row_height) * $row_height}]
set column_pitch [expr {ceil(($slice_width + $channel - 1e-6) / $x_step) * $x_step}]
if {$column_pitch - $slice_width > $channel_limit} {
    set column_pitch [expr {floor(($slice_width + $channel_limit) / $x_step) * $x_step}]
}
# The band needs band_height for its horizontal wiring. Where the slice row is
# too narrow for that at 2:1, the die grows and the row stays centred on it,
# with a strip free of cells at each side.
set row_width [expr {3 * $column_pitch + $slice_width}]
set die_height [expr {ceil(($core_margin + 2 * $slice_height + $spine + $band_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {ceil(2.0 * $die_height / $x_step - 1e-6) * $x_step}]
if {$die_width < $row_width} {
    set die_width $row_width
    set die_height [expr {round($die_width / 2.0 / $row_height) * $row_height}]
}
set side [expr {floor(($die_width - $row_width) / 2.0 / $x_step + 1e-6) * $x_step}]
set band [expr {$die_height - $core_margin - 2 * $slice_height - $spine}]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, spine %.3f um, south band %.3f um, side strips %.3f um" \
    $die_width $die_height [expr {$column_pitch - $slice_width}] $spine $band $side]
if {$band < $min_band_height} {
    error "floorplan: south band of $band um is under $min_band_height um"
}

# Make the die, the rows and the tracks. One row stays clear at the bottom
# and top edges, so that the outer rails lie inside the die and keep their vias.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# Keep cells out of the side strips above the band, where they would string
# the band's logic up beside the slices: the rows there start and end at the
# slice row. (A placement blockage would do the same, but the global placer
# counts it into every fence region and then diverges.)
if {$side > 0} {
    set cut 0
    foreach row [$block getRows] {
        if {[ord::dbu_to_microns [[$row getBBox] yMin]] < $band - 1e-6} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set first [expr {[ord::microns_to_dbu $side] / $site_width}]
        set count [expr {[ord::microns_to_dbu $row_width] / $site_width}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [expr {$first * $site_width}] $y $orient HORIZONTAL $count $site_width
        incr cut
    }
    puts [format "floorplan: %d rows above the band cut to x %.3f to %.3f um" $cut $side [expr {$side + $row_width}]]
}

# Place the slices: south row R0, north row flipped so that every slice's
# ports face the spine; column c holds slices c and c+4
foreach entry $slices {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$side + $column * $column_pitch}]
    if {$row == 0} {
        set y $band
        set orient R0
    } else {
        set y [expr {$band + $slice_height + $spine}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-12s column %d row %d at (%.3f, %.3f) %s" [$inst getName] $column $row $x $y $orient]
}

# Spine edges
set spine_bottom [expr {$band + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]

# Reserve the M7 corridors and block M7 over the rest of the south row.
# Each south-row slice gets a column corridor for its column stage's buses
# and a scan corridor over its chain ends. The floorplan keeps both on the
# slice for the later stages.
source flow/top/corridors.tcl
foreach corridor $corridors {
    lassign $corridor name low high bottom top nets
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set edges [list $left $low $high $right]
    set scan [lsearch -inline -index 0 $scan_corridors $name]
    if {$scan ne ""} {
        lassign $scan - scan_low scan_high
        set edges [list $left $low $high $scan_low $scan_high $right]
        odb::dbStringProperty_create $inst scan_corridor [list $scan_low $scan_high $bottom $top]
        puts [format "floorplan: %-12s M7 scan corridor x %.3f to %.3f um, %d tracks for %d nets" \
            $name $scan_low $scan_high [expr {round(($scan_high - $scan_low) / $m7_pitch)}] [lindex $scan 5]]
    }
    foreach {x1 x2} $edges {
        if {$x2 - $x1 < $m7_pitch} continue
        odb::dbObstruction_create $block $m7 {*}[lmap value [list $x1 $bottom $x2 $top] {ord::microns_to_dbu $value}]
    }
    odb::dbStringProperty_create $inst corridor [list $low $high $bottom $top]
    puts [format "floorplan: %-12s M7 corridor x %.3f to %.3f um, %d tracks for %d nets" \
        $name $low $high [expr {round(($high - $low) / $m7_pitch)}] $nets]
}

# Fence each column's stages: its foot in the band under its corridor, its
# spine stage in the spine across the column. Left free, the placer strings
# both stages out between the band logic and the slice pins, and the buses
# then crowd whichever corridor lies nearest. The legalizer keeps other
# cells out of a fence, so the spine fences leave rows free at both edges.
foreach corridor $corridors {
    lassign $corridor name low high
    regexp {(\d+)\D*$} $name -> column
    set column_left [expr {$side + $column * $column_pitch}]
    set fences [list \
        $foot_prefix [expr {max(0.0, round(($low - $foot_margin) / $x_step) * $x_step)}] $core_margin \
            [expr {min($die_width, round(($high + $foot_margin) / $x_step) * $x_step)}] [expr {$band - $slice_keepout}] \
        $spine_prefix $column_left [expr {$spine_bottom + $slice_keepout + $spine_free}] \
            [expr {$column_left + $slice_width}] [expr {$spine_top - $slice_keepout - $spine_free}]]
    foreach {prefix x1 y1 x2 y2} $fences {
        set region [odb::dbRegion_create $block ${prefix}_$column]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
        set group [odb::dbGroup_create $region ${prefix}_$column]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match "${prefix}_$column/*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "floorplan: fence %s_%d, %d cells in x %.3f to %.3f um, y %.3f to %.3f um" \
            $prefix $column $members $x1 $x2 $y1 $y2]
    }
}

# Block M2 to M6 over every slice, short of its pin edge. The slice's
# abstract shows its own wiring unbloated, and the top must not route
# through the gaps on the slice's layers.
foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set clearance [ord::microns_to_dbu $pin_clearance]
    if {[[lindex $entry 1] getOrient] eq "R0"} {
        set y2 [expr {$y2 - $clearance}]
    } else {
        set y1 [expr {$y1 + $clearance}]
    }
    foreach layer {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# Block M2 to M6 in the channels between the columns, outside the spine, so
# that every net between the band and the spine climbs on M7
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$side + $column * $column_pitch + $slice_width}]
    set right [expr {$side + ($column + 1) * $column_pitch}]
    foreach layer {M2 M3 M4 M5 M6} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        foreach {bottom top} [list $band $spine_bottom $spine_top [expr {$die_height - $core_margin}]] {
            odb::dbObstruction_create $block $tech_layer {*}[lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}]
        }
    }
}

# Place the pins
source flow/top/pin_order.tcl

# Insert taps and endcaps, cutting the rows around each slice. The cut
# across is wider than half a channel, so the channels between the columns
# keep no rows: every column's buses climb over the south-row slice in its
# M7 corridor, and cells left in a channel would string the band's logic
# up between the slices.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $channel_keepout -halo_width_y $slice_keepout

# Save
file mkdir $build_dir/reports
write_db $build_dir/floorplan.odb
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "channel_um %.3f" [expr {$column_pitch - $slice_width}]]
puts $report [format "spine_um %.3f" $spine]
puts $report [format "band_um %.3f" $band]
puts $report [format "side_um %.3f" $side]
foreach corridor [concat $corridors $scan_corridors] {
    puts $report [format "corridor %s %.3f %.3f %.3f %.3f %d" {*}$corridor]
}
close $report
puts "floorplan: wrote $build_dir/floorplan.odb"
