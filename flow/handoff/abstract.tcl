# Hand-off abstract of the top

source flow/handoff/session.tcl
read_db $build_dir/final.odb
file mkdir $handoff_dir

# Write the abstract as the slice's is written, with its shapes merged and no layer blocked whole
set lef $handoff_dir/$design.lef
write_abstract_lef $lef
puts "handoff: wrote $lef"
