# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Timing at placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] ne "BLOCK" } {
    incr cells
  }
}
puts [format "place report: %d cells, area %.0f um2 with macros, utilization %.1f%%" \
  $cells $cell_area [expr { 100 * $cell_area / $core_area }]]

# Congestion by a trial global route, not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# Stop on an illegal cell or macro, or a supply that is not in one piece
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
