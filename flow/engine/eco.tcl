# Engine hold and slew ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read constraints against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Read the extracted wires at each corner. The platform has one set of
# extraction rules, so every corner takes the final stage's SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set touched {}

# Balance the heads' clock pins on the extracted wires
source [file join [file dirname [info script]] clock_balance.tcl]
set touched $::balance_touched

# Take out hold buffers on the setup misses where the fast corner can
# spare them. Repair placed them against the global route's estimate of
# the heads' trunk, which the extracted wires do not bear out, and they
# cost half-cycle paths into the lockup latches their setup.
set hold_keep 20.0
set setup_aim 25.0
set spare {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_aim \
                -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [get_property $path slack]
  set early [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  set hold [get_property $early slack]

  # Delays of the path's hold buffers at the fast corner
  set fast_delay [dict create]
  set previous ""
  foreach point [get_property $early points] {
    set point_pin [get_property $point pin]
    set name [get_full_name $point_pin]
    if { [regexp {^(hold\d+)/Y$} $name -> buffer] && $previous ne "" } {
      dict set fast_delay $buffer [expr { [get_property $point arrival] - $previous }]
    }
    set previous [get_property $point arrival]
  }

  # Drop them from the endpoint back while both margins allow
  set slow_delay [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { [regexp {^(hold\d+)/Y$} $name -> buffer] && $previous ne "" } {
      dict set slow_delay $buffer [expr { [get_property $point arrival] - $previous }]
    }
    set previous [get_property $point arrival]
  }
  foreach buffer [lreverse [dict keys $slow_delay]] {
    if { $setup >= $setup_aim || ![dict exists $fast_delay $buffer] } {
      break
    }
    if { $hold - [dict get $fast_delay $buffer] < $hold_keep || [lsearch -exact $spare $buffer] >= 0 } {
      continue
    }
    lappend spare $buffer
    set setup [expr { $setup + [dict get $slow_delay $buffer] }]
    set hold [expr { $hold - [dict get $fast_delay $buffer] }]
  }
  puts [format "eco: %s setup %.1f ps, hold %.1f ps after the hold buffers taken out" \
    [get_full_name $pin] $setup $hold]
}
if { [llength $spare] > 0 } {
  set loads {}
  foreach name $spare {
    set inst [$block findInst $name]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne $inst && [lsearch -exact $spare [[$iterm getInst] getName]] < 0 } {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  remove_buffers {*}[get_cells $spare]
  foreach load $loads {
    lassign $load inst_name term_name
    lappend touched [[[$block findInst $inst_name] findITerm $term_name] getNet]
  }
}
puts "eco: [llength $spare] hold buffers taken out"

# Find the hold ends under the margin at the fast corner. An end is taken
# only where setup can pay for the delay cell, at the slow corner.
set hold_margin 10.0
set setup_reserve 150.0
set delay_cell HB3xp67_ASAP7_75t_L
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set hold [get_property $path slack]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" [get_full_name $pin] $hold $setup]
  if { $setup < $setup_reserve } {
    error "eco: [get_full_name $pin] has too little setup slack for a delay cell"
  }
  lappend ends $pin
}
puts "eco: [llength $ends] hold ends under $hold_margin ps"

# Find the nets near the slew limit of the slow Liberty (320 ps), timed
# with the test enables free. The functional case analysis holds scan_en at
# 0, so repair saw no slew on its tree, while sign-off limits it there too.
set slew_limit 320.0
set slew_margin 20.0
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_en]
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $slew_limit - $slew_margin } {
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $slew } {
      dict set slow_nets $net $slew
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Give each such net a buffer of twice the drive
set resized {}
dict for {name slew} $slow_nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "eco: net $name has no driver"
  }
  set master [[$driver getMaster] getName]
  if { ![regexp {^BUFx(\d+)f?_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor] } {
    error "eco: net $name at [format %.1f $slew] ps has no buffer to resize"
  }
  set stronger ""
  foreach size {3 4 5 6f 8 10 12 16f 24} {
    if { [string trimright $size f] >= 2 * $drive } {
      set stronger BUFx${size}_$flavor
      break
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $stronger]
  lappend resized $driver
  puts [format "eco: net %s at %.1f ps, %s from %s to %s" $name $slew [$driver getName] $master $stronger]
}

# Take the fillers out and open an incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Route the resized cells' nets again
foreach driver $resized {
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend touched [$iterm getNet]
    }
  }
}

# Put a delay cell before each failing pin, beside its instance
set added {}
set index 0
foreach pin $ends {
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  lappend touched [$iterm getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set buffer [$other getInst]
    }
  }
  lappend added $buffer
  lappend touched $net
  puts "eco: [$buffer getName] ($delay_cell) before $name"
  incr index
}

# Legalize with every other cell locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $added $resized $::balance_added] $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer [concat $added $resized $::balance_added] {
  lassign [$buffer getLocation] x y
  puts [format "eco: %s placed at %.3f %.3f" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Drop the wires of the touched nets, then route them
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "eco: net [$net getName] to be routed again"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and join every supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the patch on the old parasitics, new nets estimated
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
puts "eco: after, new nets without extraction"
foreach pin $ends {
  report_checks -to $pin -path_delay min -corner fast -format end -digits 1
  report_checks -to $pin -path_delay max -corner slow -format end -digits 1
}

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_en]

# The final report of this variant extracts and writes the rest
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
