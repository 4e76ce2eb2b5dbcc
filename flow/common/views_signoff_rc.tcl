# Timing view of one corner from sign-off's own extraction
#
# The same as views.tcl, but the parasitics are the file that sign-off
# extracted for this corner (VIEWS_SPEF), and the view goes to VIEWS_OUT,
# so that the flow's views stay as they are. No abstract is written.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

foreach name {VIEWS_SPEF VIEWS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views: $name is not set"
  }
}
if { ![file exists $::env(VIEWS_SPEF)] } {
  error "views: no $::env(VIEWS_SPEF)"
}
read_spef $::env(VIEWS_SPEF)

set ::no_driving_cells 1
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $::env(VIEWS_OUT)
write_timing_model $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$::env(CORNER).lib
puts "views: $::env(DESIGN_NAME) at $::env(CORNER) from $::env(VIEWS_SPEF)"
