# Timing, clock insertion and skew of a stage, at the session's one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Constraints as sign-off reads them, against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_clock_latency -digits 1

# Spread of the late arrivals over the flops, derates included
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if { [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival < 1e6 } {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest
lassign [lindex $arrivals end] latest latest_pin
puts [format "stage report: %s %s, %d flops, late arrival %.1f to %.1f ps, spread %.1f ps, latest at %s" \
  $::env(REPORT_STAGE) $::env(CORNER) [llength $arrivals] $earliest $latest [expr { $latest - $earliest }] $latest_pin]

# Clock pins of the macros and heads against that
foreach pin [all_registers -clock_pins -edge_triggered] {
  if { [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock] } {
    puts [format "stage report: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
