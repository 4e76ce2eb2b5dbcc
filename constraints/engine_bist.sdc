# Engine timing, memory BIST

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# The BIST controller owns every memory and scan shift stays off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]

# Chain ends get the budget of the input stream
set scan_delay 500

source constraints/margins.sdc
source constraints/engine_ports.sdc
