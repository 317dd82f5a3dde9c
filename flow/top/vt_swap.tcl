# Setup repair on the routed layout by threshold-voltage swaps alone
# A cell's L, R and SL variants share one footprint and one pin layout, so a swap needs no
# placement and no routing: the routed wires and their parasitics stay as they are. Route run
# 15's second ECO, which balanced the tree on the routed parasitics, ended at -3.6 ps at SS
# with the flow's extraction (u_core_regs write_word to seg_base), after the ECO's own setup
# repair and routing; these swaps take such paths back over the margin.
#
# Each round swaps to SL the data-path cells of the paths under the margin at SS, unless a
# pin of the cell has less than hold_guard ps of hold slack at any corner. Returns the swaps.
proc swap_vt_for_setup {margin_ps hold_guard_ps rounds dont_use} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin_ps -group_path_count 200 \
      -endpoint_path_count 1]
    if {![llength $ends]} break
    set cells {}
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        dict set cells [get_full_name $cell] $cell
      }
    }
    set round_swaps 0
    dict for {name cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master match stem vt]} continue
      set target ${stem}SL
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern $target]} { set barred 1 } }
      if {$barred} continue
      set guarded 0
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_guard_ps} { set guarded 1; break }
      }
      if {$guarded} continue
      set lib_cell [lindex [get_lib_cells $target] 0]
      if {$lib_cell eq ""} continue
      replace_cell $cell $lib_cell
      incr round_swaps
    }
    puts [format "vt_swap: round %d, %d paths under %.1f ps, %d cells to SL" $round [llength $ends] $margin_ps $round_swaps]
    incr swapped $round_swaps
    if {!$round_swaps} break
  }
  return $swapped
}

# Hold repair on the routed layout by threshold-voltage swaps alone
# The ECO's hold buffers are placed against the route stage's parasitics; once the ECO has
# routed the top again, a few hold paths can fall short. The release run's ECO, routed from its
# guides, ended at -2.3 ps at FF on scan paths between the band's registers (an SDFHx1 in L
# whose QN reaches the next register's SI through three hold buffers in R). A slower variant of
# a cell on such a path adds delay without moving a wire.
#
# Each round swaps the data-path cells of the paths under the margin at any corner one step
# slower (SL to L, L to R), unless a pin of the cell has less than setup_guard ps of setup
# slack. Returns the swaps.
proc swap_vt_for_hold {margin_ps setup_guard_ps rounds dont_use} {
  set swapped 0
  set slower {SL L L R}
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin_ps -group_path_count 200 \
      -endpoint_path_count 1]
    if {![llength $ends]} break
    # Read the paths' pin names first: a later query can free the path objects
    set names {}
    foreach path_end $ends {
      foreach point [get_property $path_end points] { dict set names [get_full_name [get_property $point pin]] 1 }
    }
    set cells {}
    foreach name [dict keys $names] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin is_clock]} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      dict set cells [get_full_name $cell] $cell
    }
    set round_swaps 0
    dict for {name cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master match stem vt]} continue
      set target $stem[dict get $slower $vt]
      # A variant of a cell that stands already keeps its function: the scan flops, which repair
      # may not add (SDF*), may still take a slower variant
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $target] && ![string match $pattern $master]} { set barred 1 }
      }
      if {$barred} continue
      set guarded 0
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup_guard_ps} { set guarded 1; break }
      }
      if {$guarded} continue
      set lib_cell [lindex [get_lib_cells $target] 0]
      if {$lib_cell eq ""} continue
      replace_cell $cell $lib_cell
      incr round_swaps
    }
    puts [format "vt_swap: round %d, %d hold paths under %.1f ps, %d cells one step slower" $round \
      [llength $ends] $margin_ps $round_swaps]
    incr swapped $round_swaps
    if {!$round_swaps} break
  }
  return $swapped
}
