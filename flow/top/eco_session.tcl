# Top ECO session: the flow's scripts, the corners, the constraints, the given layout and its
# parasitics, and the repair settings
# Set eco_db and eco_spef before sourcing.
#
# The ECO runs in three sessions (flow/top/eco.tcl, eco_second.tcl, eco_vt.tcl), since extraction
# drops the router's patches from the database in memory: the release run's ECO wrote its layout
# again after extraction, for its threshold-voltage swaps, and its GDS lost 65,987 of the 66,665
# patches of route.odb, for 26,995 minimum-area and 23,678 via-enclosure markers at sign-off; the
# detailed router, started on that database, read 1.3 million markers. So no session writes its
# layout after it has extracted, and each later session reads the written layout with the SPEF.

source flow/common/kit.tcl
source flow/top/config.tcl
source flow/top/back_end.tcl
source flow/top/corners.tcl
source flow/top/global_router.tcl
source flow/top/eco_list.tcl
source flow/top/reconnect.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/top/clock_tree.tcl
source flow/top/corridor_drive.tcl
source flow/top/vt_swap.tcl
# Run the detailed router, and return its markers
# The router can stop with pins that have no access point (DRT-1231); such a net loses its
# wires and the router runs again, up to three starts.
proc route_eco {block report_dir options} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 \
      {*}$options} message]
    set routing [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$routing\n$message"]
    if {![llength $pins] || $attempt == 3} { error "eco: detailed routing failed: $message" }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      if {![llength [$net getGuides]]} {
        error "eco: $pin had no access point, and its net [$net getName] has no guides to route it again"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco: unrouted [$net getName], since $pin had no access point"
    }
  }
  return [detailed_route_num_drvs]
}

# Unroute the signal nets of the given cells, and return them by name
proc unroute_cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $nets
}

set_thread_count $thread_count
read_db $eco_db
read_corners $repair_vts
set ::clock_tree_built 1
read_sdc $sdc_file
free_mode_selects $mode_selects $reset_ports
foreach corner {ss ff} { read_spef -corner $corner $eco_spef }
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Wire models and cells for repair
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use_cells]
