# Slice abstract view

source flow/common/kit.tcl
source flow/slice/config.tcl
read_db $build_dir/final.odb
file mkdir $build_dir/views
set lef $build_dir/views/hsd_slice.lef

# Write the abstract with its shapes merged but no layer blocked whole, so that the top
# sees the tracks that the slice leaves free
write_abstract_lef $lef
puts "abstract: wrote $lef"

# Check that no shape lies above M6, so that M7 over the slice stays free for the top
set channel [open $lef r]
set text [read $channel]
close $channel
set high [lsort -unique [regexp -all -inline {LAYER (?:M7|M8|M9|V6|V7|V8|V9|Pad) } $text]]
if {[llength $high]} {
  puts "abstract: FAIL the abstract has shapes on [join $high {, }]"
  exit 1
}
set layers [lsort -unique [regexp -all -inline {LAYER \S+} $text]]
puts "abstract: layers in the abstract: [join $layers {, }]"
