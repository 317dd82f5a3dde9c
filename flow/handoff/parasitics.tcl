# Hand-off parasitics

source flow/handoff/session.tcl
read_db $build_dir/final.odb
file mkdir $handoff_dir $work_dir

# Set the kit's via resistances
# The platform's RC script is written in Liberty units, so the typical Liberty is read first.
read_kit TT $vts 0
source $kit_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "handoff: %s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set extracted $work_dir/$design.spef
write_spef $extracted

# Write the extraction once for each corner
# The kit has one set of extraction rules, so every corner gets the same parasitics. The
# divider is written as '|', because the database is flat and names such as u_ranker/_14920_
# hold '/', which a reader of the netlist would otherwise take for a level of hierarchy.
foreach corner $corners {
  set spef $handoff_dir/${design}_[string tolower $corner].spef
  set source [open $extracted r]
  set target [open $spef w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set divider 0
  while {!$divider && [gets $source line] >= 0} {
    if {$line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
      set divider 1
    }
    puts $target $line
  }
  if {!$divider} { error "handoff: $extracted has no '*DIVIDER /' line" }
  fcopy $source $target
  close $source
  close $target
  puts "handoff: wrote $spef"
}
file delete $extracted
