# Head clock balance on extracted wires

# Sourced by the ECO with the final parasitics read. Each near column's
# delay chain is lengthened or shortened by whole buffers, then the chain
# and its driver take the flavours that bring it nearest its target. A column may
# end a few ps later than the far one, because sign-off's extraction slows
# the long trunk wires more than the chains. New buffers go on
# ::balance_added and changed nets on ::balance_touched.
set block [ord::get_db_block]
set ::balance_added {}
set ::balance_touched {}
set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_step 25.0

# A column this much early is left to slower flavours of its driver, which
# add about as much, rather than to one more buffer
set chain_slack 6.0

# Offsets of columns 0 to 2 over the far column, half the extra delay that
# sign-off's extraction gives their missing trunk stages (about 5 ps each)
set ::balance_offsets {7.5 5.0 2.5}

# Clock pins of the heads, by column
proc balance_pins {column} {
  set pins {}
  foreach name [list [format u_head_%d/clk $column] [format u_head_%d/clk [expr { $column + 4 }]]] {
    lappend pins [get_pins $name]
  }
  return $pins
}

proc balance_arrival {column} {
  set latest 0
  foreach pin [balance_pins $column] {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  return $latest
}

# Buffers of a column's chain, in order from the trunk
proc balance_chain {column} {
  set block [ord::get_db_block]
  set chain {}
  for {set index 0} {[set inst [$block findInst clktrunk_delay_${column}_$index]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  return $chain
}

# Drop a chain's last buffer, or add one after it
proc balance_shorten {column} {
  set block [ord::get_db_block]
  set last [lindex [balance_chain $column] end]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  set driver [[$block findInst clktrunk_column_$column] findITerm A]
  $driver disconnect
  set ::balance_touched [lsearch -all -inline -not -exact $::balance_touched $output]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  $driver connect $input
  lappend ::balance_touched $input
  set ::balance_added [lsearch -all -inline -not -exact $::balance_added $last]
}

proc balance_lengthen {column master} {
  set block [ord::get_db_block]
  set index [llength [balance_chain $column]]
  set driver [$block findInst clktrunk_column_$column]
  set input [[$driver findITerm A] getNet]
  set name clktrunk_delay_${column}_$index
  set inst [odb::dbInst_create $block $master $name]
  lassign [$driver getLocation] x y
  $inst setLocation [expr { $x + ($index + 1) * [ord::microns_to_dbu 1.0] }] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$driver findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$driver findITerm A] connect $output
  lappend ::balance_added $inst
  lappend ::balance_touched $input $output
}

# Give the chain's first buffers the flavours of a split: fastest first,
# then the middle one, the rest the slowest
proc balance_split {column fast middle} {
  set index 0
  foreach inst [balance_chain $column] {
    if { $index < $fast } {
      set name BUFx2_ASAP7_75t_SL
    } elseif { $index < $fast + $middle } {
      set name BUFx2_ASAP7_75t_L
    } else {
      set name BUFx2_ASAP7_75t_R
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    incr index
  }
}

# Balance each near column against the far one
set far [balance_arrival 3]
puts [format "clock balance: far column %.1f ps" $far]
foreach column {0 1 2} offset $::balance_offsets {
  set target [expr { $far + $offset }]
  balance_split $column 0 0

  # Whole buffers first, ending near the target or late
  for {set round 0} {$round < 8} {incr round} {
    set arrival [balance_arrival $column]
    set count [llength [balance_chain $column]]
    puts [format "clock balance: column %d %.1f ps with %d buffers, target %.1f ps" \
      $column $arrival $count $target]
    if { $arrival < $target - $chain_slack } {
      balance_lengthen $column $chain_master
    } elseif { $arrival - $target > $chain_step && $count > 0 } {
      balance_shorten $column
    } else {
      break
    }
  }

  # Then the flavours of the chain and its driver closest to the target
  set count [llength [balance_chain $column]]
  set driver [$block findInst clktrunk_column_$column]
  set best {}
  set best_error 0
  foreach flavor {SL L R} {
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
    for {set fast 0} {$fast <= $count} {incr fast} {
      for {set middle 0} {$fast + $middle <= $count} {incr middle} {
        balance_split $column $fast $middle
        set error [expr { abs([balance_arrival $column] - $target) }]
        if { $best eq "" || $error < $best_error } {
          set best [list $flavor $fast $middle]
          set best_error $error
        }
      }
    }
  }
  lassign $best flavor fast middle
  $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
  balance_split $column $fast $middle
  puts [format "clock balance: column %d %.1f ps with %d buffers, %d SLVT and %d LVT, driver %s" \
    $column [balance_arrival $column] $count $fast $middle $flavor]
}
