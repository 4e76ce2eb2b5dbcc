# Head ports

# Drivers and loads
if {![info exists ::no_driving_cells]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine interface
# The spine gets 600 ps of each cycle for its register and the wire to the
# pin, the head the rest for the wire between the pin and its own register
set spine_in [get_ports -filter "direction == input" {rst_n head_id bc_* bist_*}]
set spine_out [get_ports -filter "direction == output" {res_* lat_free qry_free bist_* act_phase}]
set_input_delay {*}$core -max 600 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 600 $spine_out
set_output_delay {*}$core -min 0 $spine_out

# Scan chains, by the mode's budget
set_input_delay {*}$core -max $scan_delay [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
