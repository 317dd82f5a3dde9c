# Slice synthesis

yosys -import
source flow/common/kit.tcl
source flow/slice/config.tcl
set rtl_files $::env(RTL_FILES)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read cells and the bank as black boxes
puts "synth: reading [llength $rtl_files] RTL files"
set map_libs [lsearch -all -inline -not [kit_libs SS $synth_vts] *_SEQ_*]
foreach lib [kit_libs SS {L R}] { read_liberty -lib $lib }
read_liberty -lib $bank_lib

# Elaborate
read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep the large units whole and flatten the wrappers
setattr -mod -set keep_hierarchy 1 {*}$keep_modules
puts "synth: kept modules: [tee -q -s result.string select -list-mod A:keep_hierarchy]"

# Run generic synthesis
synth -top $design -flatten -booth -noabc
opt -purge

# Map flops to the scan-ready flop
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty [lindex [kit_libs SS L] end] {*}$dont_use_args
opt

# Map logic for the clock period
# ABC runs without a load and driver file, so that it adds no buffer trees and sizes no
# cells; the placer's repair does both with real wire lengths.
puts "synth: mapping logic for $clock_period_ps ps"
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
setundef -zero
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# Insert tie cells and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat [kit_libs SS {L R}] $bank_lib] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"
