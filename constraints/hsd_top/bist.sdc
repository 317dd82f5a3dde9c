# Top constraints, memory BIST mode

# Core clock; the march runs at core speed
create_clock -name clk -period 1000 [get_ports clk]

# AXI4-Lite clock, clk divided by two outside the detector. Its edge reaches
# the port 0 to 100 ps after the clk edge it comes from, so the two clocks
# are timed as one synchronous pair across that window.
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_clock_latency -source -early 0 [get_clocks axil_clk]
set_clock_latency -source -late 100 [get_clocks axil_clk]

# JTAG clock, which starts the march and reads its result
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan idle; the BIST path is selected by the controller's own registers,
# so this mode differs from the functional one only in the paths exercised
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Ports, derates and crossings
source constraints/hsd_top/ports.sdc

# Scan data is used only in shift mode, where it is timed. With
# scan_enable at 0 the chain ends carry nothing that is used, and a slice's
# chain would otherwise be held to a core cycle across the die.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
