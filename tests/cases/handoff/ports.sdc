# Tiny head ports

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Data and chain ends
set_input_delay {*}$core -max 200 [get_ports {d scan_in[*] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {d scan_in[*] scan_en}]
set_output_delay {*}$core -max 200 [get_ports {q scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {q scan_out[*]}]
