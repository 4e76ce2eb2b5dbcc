# Tiny head timing, a port that the netlist lacks
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 200 [get_ports data_in]
