# Hand-off constraints read back

source flow/handoff/session.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_views [list $corner]
read_verilog $handoff_dir/$design.v
link_design $design

# Read the mode's SDC on its own and then the corner's parasitics, and fail on any message
set sdc $handoff_dir/${design}_$mode.sdc
puts "read_back: $sdc at $corner"
sta::redirect_string_begin
set failed [catch {
  read_sdc $sdc
  read_parasitics [list $corner]
} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} { append messages "\n$message" }
if {$messages ne ""} {
  puts "read_back: FAIL $sdc at $corner:"
  puts $messages
  exit 1
}

# Report what the constraints time
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
puts [format "read_back: %s %s %s: clocks %s, worst setup %.1f ps, worst hold %.1f ps" \
  $design $mode $corner $clocks $setup $hold]
