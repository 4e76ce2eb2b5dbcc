# Engine timing, functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Scan shift and memory BIST stay off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Chain ends get the budget of the input stream
set scan_delay 500

source constraints/margins.sdc
source constraints/engine_ports.sdc
