# Slice floorplan

source flow/common/kit.tcl
source flow/slice/config.tcl
set_thread_count $thread_count

# Read the netlist
read_kit SS {L R}
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and bank areas
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: synthesized cells %.1f um2, banks %.1f um2" $cell_area $bank_area]

# Size the core for the grown logic at the target utilization
# Die sides are multiples of the tracks' common period (1.728 um across, 8.64 um up), so that
# a mirrored copy still lands on the top's tracks. The width is fixed, and the height is
# taken from the area and rounded to the nearest period.
set core_area [expr {($growth_factor * $cell_area + $bank_area) / $target_utilization}]
set die_width [expr {$width_steps * $width_step}]
set core_height [expr {$core_area / ($die_width - 2 * $core_margin_x)}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / $height_step) * $height_step}]
set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "floorplan: core %.0f um2 needed, die %.3f x %.3f um" $core_area $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t

# Add the kit's routing tracks
source $kit_dir/openRoad/make_tracks.tcl

# Place the banks
source flow/slice/macros.tcl

# Cut rows around the banks and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# Place the pins
source flow/slice/pins.tcl

# Report the outline
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization once grown" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($growth_factor * $cell_area + $bank_area) / $core_um2}]]

write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
