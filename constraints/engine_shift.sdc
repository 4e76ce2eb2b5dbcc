# Engine timing, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Every register shifts and BIST stays off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Chain ends get half the shift period outside
set scan_delay 5000

source constraints/margins.sdc
source constraints/engine_ports.sdc
