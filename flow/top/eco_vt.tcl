# Top timing ECO, third session: threshold-voltage swaps on the final wires, and the reports

set eco_db build/hsd_top/final.odb
set eco_spef build/hsd_top/final.spef
source flow/top/eco_session.tcl
set summary [open $report_dir/eco_summary.txt a]
# Swap threshold voltages on the paths that routing left under the setup margin, then on the
# hold paths under the hold margin, and write the layout again; the swaps move no wire, so the
# parasitics stand and this session does not extract. The parasitics are read again after each
# kind of swap, so that the next step and the corner reports time the swapped cells (timing
# read without that still showed the cells before the swap).
if {"vt" in $eco_repairs} {
  set swaps [swap_vt_for_setup $setup_margin [expr {$hold_margin + 5}] 4 $dont_use_cells]
  puts $summary "vt_swaps $swaps"
  foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
  set hold_swaps [swap_vt_for_hold $hold_margin [expr {$setup_margin + 10}] 4 $dont_use_cells]
  puts $summary "vt_hold_swaps $hold_swaps"
  if {$swaps || $hold_swaps} {
    write_layout eco $build_dir final
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }
  }
}
puts $summary "# after"
report_corners eco $summary
report_tree eco $summary
puts $summary "slew_violations [slew_violations]"
close $summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay max -scenes ss -group_path_count 100 -format end -digits 1 >> $report_dir/eco_setup.txt
report_checks -path_delay min -scenes {ss ff} -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/eco_hold.txt
puts "eco: summary in $report_dir/eco_summary.txt"
