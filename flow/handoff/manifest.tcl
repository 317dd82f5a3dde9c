# Hand-off manifest

set handoff_dir [lindex $argv 0]
set expected [lrange $argv 1 end]
set manifest $handoff_dir/manifest.csv

proc sha256 {file} { return [lindex [exec sha256sum $file] 0] }

proc quote {field} { return "\"[string map {\" \"\"} $field]\"" }

# Name a database with the start of its checksum, taken once a file
proc database {file} {
  global checksums
  if {![info exists checksums($file)]} { set checksums($file) [string range [sha256 $file] 0 11] }
  return "$file (sha256 $checksums($file))"
}

# Check that the folder holds the expected files and nothing else
set found [lsort [split [exec find $handoff_dir -type f -not -path $manifest] \n]]
set missing {}
foreach file $expected {
  if {$file ni $found} { lappend missing $file }
}
set unknown {}
foreach file $found {
  if {$file ni $expected} { lappend unknown $file }
}
if {[llength $missing] || [llength $unknown]} {
  foreach file $missing { puts "manifest: FAIL $file is missing" }
  foreach file $unknown { puts "manifest: FAIL $file is not a hand-off view" }
  exit 1
}

# Describe each view
set rows {}
foreach file $expected {
  set level [file tail [file dirname $file]]
  set name [file rootname [file tail $file]]
  set build build/$level
  set corner -
  set mode -
  set estimate no
  set note -
  set view -
  regexp {_(ss|tt|ff)(_min)?$} $name -> corner view
  regexp {_(func|bist|shift)$} $name -> mode
  set corner [string toupper $corner]
  switch [file extension $file] {
    .gds {
      set kind gds
      set source "copy of [database $build/final.gds]"
      set note "The banks (fakeram_256x64) are empty cells, because the kit has no layout for them."
    }
    .v {
      set kind netlist
      set source "copy of [database $build/final.v], written by the ECO stage without fillers and taps"
    }
    .lef {
      set kind lef
      if {$level eq "hsd_slice"} {
        set source "copy of [database $build/views/hsd_slice.lef], written by flow/slice/abstract.tcl"
      } else {
        set source "write_abstract_lef on [database $build/final.odb] (flow/handoff/abstract.tcl)"
      }
    }
    .spef {
      set kind spef
      set source "extract_parasitics on [database $build/final.odb] with the kit's rcx_patterns.rules and\
        the via resistances of its setRC.tcl (flow/handoff/parasitics.tcl)"
      set note "The kit has one set of extraction rules, so SS, TT and FF hold the same extraction.\
        The divider is '|' because the flat names hold '/'."
    }
    .sdc {
      set kind sdc
      set source "write_sdc after constraints/$level/$mode.sdc on [database $build/final.odb] with the SS, TT\
        and FF Liberty and parasitics of this hand-off (flow/handoff/constraints.tcl)"
      set note "Port budgets refer to the register nearest the mean clock arrival at all three corners.\
        Read back in OpenSTA with this hand-off's netlist and parasitics at SS, TT and FF."
    }
    .lib {
      set kind liberty
      set mode func
      set estimate yes
      if {$level eq "hsd_slice"} {
        set source "copy of [database $build/views/$name.lib], written by flow/slice/timing_model.tcl and\
          flow/slice/view_ocv.py from [database $build/final.odb]"
        set use [expr {$view eq "_min" ? "Early view, for hold." : "Late view, for setup."}]
        set note "$use Every path through a bank rests on its typical-only view (fakeram_256x64), which\
          the slice constraints derate by 0.90 early and 1.10 late at every corner."
      } else {
        set scene [string tolower $corner]
        set source "write_timing_model at $corner on [database $build/final.odb] with ${level}_func.sdc\
          less its driving cells and $name.spef (flow/handoff/timing_model.tcl), the slices timed by\
          [database $build/views/hsd_slice_$scene.lib] and [database $build/views/hsd_slice_${scene}_min.lib]"
        set note "One view for setup and hold, as write_timing_model writes it, with one clock-to-output\
          arc per output and no OCV inside its setup and hold arcs. The slices' views rest on the banks'\
          typical-only view (fakeram_256x64), which the slice constraints derate by 0.90 early and 1.10\
          late at every corner."
      }
    }
    default { error "manifest: no kind for $file" }
  }
  set relative [string range $file [string length $handoff_dir/] end]
  lappend rows [list $relative $level $kind $corner $mode [file size $file] [sha256 $file] $estimate \
    [quote $source] [quote $note]]
  puts "manifest: $relative $kind $corner $mode estimate=$estimate"
}

# Write the table
set channel [open $manifest w]
puts $channel "file,level,kind,corner,mode,bytes,sha256,estimate,source,note"
foreach row $rows { puts $channel [join $row ,] }
close $channel
puts "manifest: wrote $manifest, [llength $rows] views"
