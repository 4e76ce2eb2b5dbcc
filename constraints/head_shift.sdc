# Head timing, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Every register shifts
set_case_analysis 1 [get_ports scan_en]

# Chain ends get half the shift period outside
set scan_delay 5000

source constraints/margins.sdc
source constraints/head_memories.sdc
source constraints/head_ports.sdc
