# SRAMs on the tree, then timing repair

set block [ord::get_db_block]

# Clock net that reaches a port through buffers and inverters alone
proc ungated_leaf {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if { [$net getName] eq $root } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

# Hang each SRAM on the register tree through a buffer of its own, fed
# where the nearest ungated leaf buffer is fed. A leaf that drove the SRAM
# itself was slowed by 50 ps, and so were its flops.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  set net [$clock getNet]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend leaves [list [[$iterm getInst] getLocation] $net [$iterm getInst]]
    }
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
foreach item $::sram_clock_pins {
  lassign $item name root
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf location net driver
    lassign $location leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { ($best eq "" || $distance < $best_distance) && [ungated_leaf $net $root] } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "clock tree: no ungated leaf for $name"
  }
  set feed [[$best findITerm A] getNet]
  set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $name _]"
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr { ($leaf_x + $x) / 2 }] [expr { ($leaf_y + $y) / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "clock tree: %s beside %s, %.1f um away, fed from %s" $name [$best getName] \
    [ord::dbu_to_microns $best_distance] [$feed getName]]
}
global_connect
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion and skew before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
