# Head clock trunk

# The tree builder balances the heads' clock pins against the spine's flops,
# and its path to the far heads came out about 35 ps longer than a straight
# line of buffers. The heads are moved here onto a trunk of their own along
# the spine, one buffer at each column of heads. Each near column gets a
# delay chain that brings it to the far column's arrival, and the ECO
# balances the chains again on the extracted wires. The spine's tree stays
# as built, balanced against the heads' earlier arrival.
set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Group the heads' clock pins by column
set columns [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mla_head" } {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok x y
  dict lappend columns $x $pin
}
set column_x [lsort -integer [dict keys $columns]]
if { [llength $column_x] != 4 } {
  error "clock trunk: [llength $column_x] head columns, 4 expected"
}
set spine_y 0
foreach x $column_x {
  set pins [dict get $columns $x]
  if { [llength $pins] != 2 } {
    error "clock trunk: [llength $pins] heads at x [ord::dbu_to_microns $x], 2 expected"
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] ok pin_x pin_y
    set spine_y [expr { $spine_y + $pin_y / 8.0 }]
  }
}
set ::spine_y [expr { int($spine_y) }]

# Arrival of a column at its latest pin
proc column_arrival {pins} {
  set latest 0
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set latest [expr { max($latest, [get_property [get_pins $name] arrival_max_rise]) }]
  }
  return $latest
}

# Report the built tree's arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report "clock trunk: the built tree reaches the columns at"
foreach x $column_x {
  append report [format " %.1f" [column_arrival [dict get $columns $x]]]
}
puts "$report ps"

# Take the heads off the built tree, then the buffers left without a load
foreach x $column_x {
  foreach pin [dict get $columns $x] {
    $pin disconnect
  }
}
set removed 0
while { 1 } {
  set dead {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      lappend dead [list $inst $net]
    }
  }
  if { [llength $dead] == 0 } {
    break
  }
  foreach item $dead {
    lassign $item inst net
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "clock trunk: $removed tree buffers left without a load removed"

# Add a buffer at a point, fed by a net, and return its output net
proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Lay the trunk from the port along the spine. Stages of one column pitch
# (208 um) were faster than stages of half of it, and a buffer between the
# port and the first column cost 17 ps.
set root [[$block findBTerm clk] getNet]
set net $root
set taps {}
foreach x $column_x column {0 1 2 3} {
  set net [trunk_buffer $::trunk_master clktrunk_$column $x $::spine_y $net]
  lappend taps $net
}

# Drive a near column through a delay chain and a buffer like the trunk's
proc column_chain {column x input count} {
  set net $input
  set site [ord::microns_to_dbu 1.0]
  for {set index 0} {$index < $count} {incr index} {
    set net [trunk_buffer $::delay_master clktrunk_delay_${column}_$index \
      [expr { $x + ($index + 2) * $site }] [expr { $::spine_y + $site }] $net]
  }
  return [trunk_buffer $::trunk_master clktrunk_column_$column [expr { $x + $site }] \
    [expr { $::spine_y - $site }] $net]
}

proc column_remove {column} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match clktrunk_delay_${column}_* [$inst getName]] || [$inst getName] eq "clktrunk_column_$column" } {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

proc column_connect {net pins} {
  foreach pin $pins {
    $pin connect $net
  }
}

# The far column hangs on the trunk's last buffer
column_connect [lindex $taps end] [dict get $columns [lindex $column_x end]]
foreach column {0 1 2} {
  column_connect [column_chain $column [lindex $column_x $column] [lindex $taps $column] 0] \
    [dict get $columns [lindex $column_x $column]]
}

# Size each chain to the far column on the placement estimate. The
# estimate prices the trunk's wires slower than extraction does, and the
# spine's tree alike, so timing repair sees the heads against the spine as
# they will be; the ECO then balances the chains on the extracted wires.
set chain_delay 25.0
set delays [dict create 0 0 1 0 2 0]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set far [column_arrival [dict get $columns [lindex $column_x end]]]
  set changed 0
  foreach column {0 1 2} {
    set pins [dict get $columns [lindex $column_x $column]]
    set extra [expr { int(round(($far - [column_arrival $pins]) / $chain_delay)) }]
    set count [expr { max(0, [dict get $delays $column] + $extra) }]
    if { $count != [dict get $delays $column] } {
      dict set delays $column $count
      column_remove $column
      column_connect [column_chain $column [lindex $column_x $column] [lindex $taps $column] $count] $pins
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
}

# Report the estimate with the chains
estimate_parasitics -placement
set report [format "clock trunk: far column %.1f ps (estimated)" \
  [column_arrival [dict get $columns [lindex $column_x end]]]]
foreach column {0 1 2} {
  append report [format ", column %d %.1f ps with %d delay buffers" $column \
    [column_arrival [dict get $columns [lindex $column_x $column]]] [dict get $delays $column]]
}
puts $report
