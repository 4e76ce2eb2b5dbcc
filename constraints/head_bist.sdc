# Head timing, memory BIST

# Clock
create_clock -name clk -period 1111 [get_ports clk]

# Scan shift stays off. The head registers bist_en at its pin, where case
# analysis cannot pass a register, so this mode is timed like the functional one
set_case_analysis 0 [get_ports scan_en]

# Chain ends get the budget of the spine
set scan_delay 600

source constraints/margins.sdc
source constraints/head_memories.sdc
source constraints/head_ports.sdc
