# Tiny head timing, one mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]

source tests/cases/handoff/ports.sdc
