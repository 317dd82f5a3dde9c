# Top constraints, scan shift mode

# Shift clocks at 100 MHz; axil_clk keeps its source-latency window
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_latency -source -early 0 [get_clocks axil_clk]
set_clock_latency -source -late 100 [get_clocks axil_clk]

# JTAG clock
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift the chains: scan muxes select scan data, clock gates held open and
# the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# Ports, derates and crossings
source constraints/hsd_top/ports.sdc
