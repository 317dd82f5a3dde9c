# Slice power grid

source flow/common/kit.tcl
source flow/slice/config.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails and straps; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the banks' M4 supply bars with M5
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 {*}$bank_m5_strap
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Build the grid
pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "pdn: $net grid connected"
}

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"
