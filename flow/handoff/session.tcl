# Hand-off session settings

source flow/common/kit.tcl
set level $::env(LEVEL)
source [dict get {hsd_slice flow/slice/config.tcl hsd_top flow/top/config.tcl} $level]
set handoff_dir build/handoff/$design
set work_dir build/handoff_work/$design
set corners {SS TT FF}
set vts {L R SL}

# Read the Liberty of some corners, one scene each
# The top times each slice by the views that its own flow read, the late one for setup and
# the early one for hold. The RVT FF group is a later release whose XOR, XNOR and half-adder
# arcs are split apart from the SS group's (STA-1111), and the bank's one view is read again
# for every corner (STA-1140). OpenSTA on its own has suppress_msg in place of OpenROAD's
# suppress_message.
proc read_views {names} {
  global kit_dir bank_lib design views_dir vts
  define_corners {*}[string tolower $names]
  if {[info commands suppress_message] eq ""} {
    suppress_msg 1212 1111 1140
  } else {
    source $kit_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
  }
  foreach corner $names {
    set scene [string tolower $corner]
    foreach lib [concat [kit_libs $corner $vts] [list $bank_lib]] { read_liberty -corner $scene $lib }
    if {$design eq "hsd_top"} {
      read_liberty -corner $scene -max $views_dir/hsd_slice_$scene.lib
      read_liberty -corner $scene -min $views_dir/hsd_slice_${scene}_min.lib
    }
  }
}

# Read the hand-off parasitics of the same corners
proc read_parasitics {names} {
  global handoff_dir design
  foreach corner $names {
    set scene [string tolower $corner]
    read_spef -corner $scene $handoff_dir/${design}_$scene.spef
  }
}
