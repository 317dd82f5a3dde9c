# Slice constraint check for one mode

source flow/common/kit.tcl
source flow/slice/config.tcl
set_thread_count $thread_count
set mode $::env(MODE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/global_place.odb"}]
read_db $database
read_kit SS {L R} 0
set failures {}

# Read the mode's constraints and keep every warning
puts "check_constraints: reading constraints/hsd_slice/$mode.sdc"
utl::teeStringBegin
read_sdc constraints/hsd_slice/$mode.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
if {[llength $warnings]} {
  lappend failures "[llength $warnings] warnings while reading the SDC, first: [lindex $warnings 0]"
}

# Look for unclocked and unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
  lappend failures "check_setup reports: [lindex [split [string trim $messages] \n] 0]"
}
if {[llength $failures]} {
  foreach failure $failures { puts "check_constraints: FAIL $mode: $failure" }
  exit 1
}
puts "check_constraints: $mode constraints match the design and leave no endpoint unconstrained"
