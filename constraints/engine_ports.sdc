# Engine ports

# Drivers and loads
if {![info exists ::no_driving_cells]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Input stream
set stream_in [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -max 500 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Output stream
set stream_out [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core -max 445 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 445 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# BIST results
set_output_delay {*}$core -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# AHB-Lite, with hresetn
set ahb_in [get_ports {hresetn hsel haddr htrans hwrite hsize hwdata hready}]
set ahb_out [get_ports {hrdata hreadyout hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan chains 0 to 7 on clk and chain 8 on hclk, by the mode's budget
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_delay $chains_in
set_input_delay {*}$core -min 0 $chains_in
set_output_delay {*}$core -max $scan_delay $chains_out
set_output_delay {*}$core -min 0 $chains_out
set_input_delay {*}$fabric -max $scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Core reset
# rst_n is asynchronous and reaches only the reset synchronizers of both
# domains, so it has no hold check and one clk period bounds its wire
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between hclk and clk
# Each hclk to clk path ends at a two-stage synchronizer or at data that the
# handshake holds stable until its request is synchronized, so it has no hold
# check and one clk period bounds it
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn also enters a clk synchronizer straight from its pin, so its bound
# is its own 1000 ps outside plus one clk period
set_max_delay 2111 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# The acknowledge, the read data and the status bits cross back the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan lockup latches
# Each DLLx1 ahead of a head opens on the falling edge of clk. Borrowing is
# barred so that a late hop from the previous head shows as a setup miss at
# the latch, where the layout's timing repair sees it, instead of passing
# into the next head unseen. The latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_time_borrow 0 $lockups
}
