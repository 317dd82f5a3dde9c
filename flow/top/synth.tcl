# Top synthesis

yosys -import
source flow/common/kit.tcl
source flow/top/config.tcl
set rtl_files $::env(RTL_FILES)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read cells, and the slice as a black box from its timing view
puts "synth: reading [llength $rtl_files] RTL files, slice view $slice_lib(SS)"
set map_libs [kit_libs SS $synth_vts]
foreach lib [kit_libs SS {L R}] { read_liberty -lib $lib }
read_liberty -lib $slice_lib(SS)

# Elaborate
read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep the column stages whole. Their four copies hold the same data, and
# flat synthesis would merge them into one register serving the whole die.
setattr -mod -set keep_hierarchy 1 {*}$keep_modules
puts "synth: kept modules: [tee -q -s result.string select -list-mod A:keep_hierarchy]"

# Generic synthesis
synth -top $design -flatten -booth -noabc
opt -purge

# Name each flop after the net it drives, bit by bit, so that sign-off can match
# registers by name (crossing entries, equivalence points)
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops, the asynchronous ones included
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex [kit_libs SS L] end] {*}$dont_use_args
opt

# Map logic for the clock period
puts "synth: mapping logic for $clock_period_ps ps"
set constr $build_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
setundef -zero
abc -D $clock_period_ps -constr $constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie cells and buffers on feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Check the slices are whole
set slices [tee -q -s result.string select -list t:$slice_master]
puts "synth: slice instances: $slices"
if {[llength $slices] != 8} {
    error "synth: expected 8 $slice_master instances, found [llength $slices]"
}

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat [kit_libs SS {L R}] $slice_lib(SS)] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"
