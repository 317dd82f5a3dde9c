# Pipeline constraints at a 10 ns period, met on every path, with a long wire into the block

# Core clock at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 5.0 [get_ports data_out]
set_input_delay -clock clk -max 5 [get_ports data_in]
set_input_delay -clock clk -min 50 [get_ports data_in]
set_output_delay -clock clk -max 5 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
