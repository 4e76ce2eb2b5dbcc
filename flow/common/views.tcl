# Abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Parasitics of the routed level
set spef $::env(RESULTS_DIR)/6_final.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  error "views: no $spef"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Make the drivers ideal, since a driving cell is counted into every arc of a view
set_drive 0 [all_inputs]

# One session holds one corner, so the view gets that corner's delays
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "views: $::env(DESIGN_NAME) at $::env(CORNER)"
