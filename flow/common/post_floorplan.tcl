# Pins and scan flops after the floorplan

# Place every pin where the floorplan puts it
source $::env(WORK_HOME)/floorplan/pins.tcl
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    puts "floorplan: pin [$bterm getName] has no place"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  error "floorplan: $unplaced pins have no place"
}

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
