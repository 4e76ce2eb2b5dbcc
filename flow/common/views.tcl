# Abstract and timing view of one corner

# One corner in the session, so the view gets that corner's delays
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of the routed level
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "views: no $spef"
}
read_spef $spef

# Constraints without driving cells, since a view counts a driving cell into
# every arc, and with the port budgets at the built tree
set ::no_driving_cells 1
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "views: $::env(DESIGN_NAME) at $::env(CORNER)"
