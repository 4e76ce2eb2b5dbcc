# Clock references of one mode

# Both corners in the session, as the level was timed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of the routed level
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "mode sdc: no $spef"
}
read_spef $spef

# Constraints at the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)

# Write the register that each clock's port budgets are measured from. The
# stand-alone constraints name it in place of the arrival helper.
set references [open $::env(MODE_REFERENCES) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    close $references
    file delete $::env(MODE_REFERENCES)
    error "mode sdc: $name has no reference register, so its tree is not built"
  }
  set pin [get_full_name [lindex $words [expr { $at + 1 }]]]
  puts $references "$name $pin"
  puts "mode sdc: $name measured from $pin"
}
close $references
