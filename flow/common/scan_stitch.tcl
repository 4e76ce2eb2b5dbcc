# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

proc stitch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Net driven by an output pin, made if the pin drives none
proc output_net {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [stitch_net "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set next [$driver findITerm CLK]
    if { $next eq "NULL" } {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if { [$candidate isInputSignal] } {
          lappend inputs $candidate
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# A synchronizer's first stage takes its data from a flop of another clock
proc first_stage {inst port} {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set clock [$driver findITerm CLK]
    if { $clock ne "NULL" && [$driver findITerm GCLK] eq "NULL" } {
      set source [clock_port $clock]
      if { $source ne "" && $source ne $port } {
        return 1
      }
    }
  }
  return 0
}

# Split flops into chains of equal count. A head cuts them into strips by x,
# each walked north up one half and back south down the other, so both ends
# lie at the spine edge. The engine cuts them into bands by y, each walked
# east on every other flop and back west on the rest, so both ends lie at
# the west edge.
proc order_chains {insts count along} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set across [expr { $along == 0 ? 1 : 0 }]
  set placed [lsort -integer -index $across $placed]
  set total [llength $placed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr { $k * $total / $count }]
    set last [expr { ($k + 1) * $total / $count - 1 }]
    set part [lrange $placed $first $last]
    if { $along == 1 } {
      set half [expr { [llength $part] / 2 }]
      set out [lsort -integer -index 1 [lrange $part 0 [expr { $half - 1 }]]]
      set back [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    } else {
      set part [lsort -integer -index 0 $part]
      set out {}
      set back {}
      foreach {even odd} $part {
        lappend out $even
        if { $odd ne "" } {
          set back [linsert $back 0 $odd]
        }
      }
    }
    set chain {}
    foreach item [concat $out $back] {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

# Chain flops from a net, giving the net of the last output
proc link_flops {chain net} {
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }
  return $net
}

# Constant driver of a net, a tie cell or a buffer fed by one
proc constant_driver {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      return [list tie $inst]
    }
    if { [string match BUF* $master] } {
      set input [[$inst findITerm A] getNet]
      if { $input ne "NULL" && [lindex [constant_driver $input] 0] eq "tie" } {
        return [list buffer $inst]
      }
    }
    return [list logic $inst]
  }
  return [list none ""]
}

# Drive an output port from a net through a buffer
proc drive_port {bterm net buffer} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  lassign [constant_driver $port_net] kind driver
  if { $kind eq "logic" } {
    error "scan stitch: [$bterm getName] is driven by [$driver getName], not a constant"
  }

  # A buffer from a constant is fed from the chain instead
  if { $kind eq "buffer" } {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm disconnect
    }
  }
  set name "scan_out_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $buffer $name]
  lassign [$bterm getFirstPinLocation] ok x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
}

# Free place for a cell in the row under y, east of x, clear of fixed cells
proc free_site {master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      set row $candidate
    }
  }
  if { $row eq "" } {
    error "scan stitch: no row at y [ord::dbu_to_microns $y]"
  }
  set box [$row getBBox]
  set site [$row getSpacing]
  set x [expr { [$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site }]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
      set other [$inst getBBox]
      if { [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] } {
        lappend fixed [list [$other xMin] [$other xMax]]
      }
    }
  }
  while { $x + $width <= [$box xMax] } {
    set clear 1
    foreach span $fixed {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set clear 0
        set x [expr { [$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site }]
        break
      }
    }
    if { $clear } {
      return [list $x [$box yMin] [$row getOrient]]
    }
  }
  error "scan stitch: no free site in [$row getName]"
}

# End a chain on a scan flop of its own at the edge, beside its port. Its D
# is tied high, so its QN holds the port at 0 outside shift, and the long
# way from the chain's last head is timed only through SI.
proc edge_flop {bterm net clock_net enable_net flop_master tie_master} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  lassign [constant_driver $port_net] kind driver
  if { $kind eq "logic" } {
    error "scan stitch: [$bterm getName] is driven by [$driver getName], not a constant"
  }
  set name "scan_end_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"

  # Flop fixed on the first free site of the port's row
  set flop [odb::dbInst_create $block $flop_master $name]
  lassign [$bterm getFirstPinLocation] ok x y
  set core [$block getCoreArea]
  lassign [free_site $flop_master [expr { [$core xMin] + 2 * [$flop_master getHeight] }] $y] x y orient
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM

  # High data from a tie cell beside it
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  $tie setLocation [expr { $x + [$flop_master getWidth] }] $y
  $tie setPlacementStatus PLACED
  set tie_net [stitch_net "${name}_d"]
  [$tie findITerm H] connect $tie_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm CLK] connect $clock_net

  # A buffer from a constant is fed from the flop, a tie cell gives way to it
  if { $kind eq "buffer" } {
    set input [$driver findITerm A]
    $input disconnect
    set net [stitch_net "${name}_q"]
    $input connect $net
    [$flop findITerm QN] connect $net
  } else {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
      }
    }
    if { $kind eq "tie" } {
      odb::dbInst_destroy $driver
    }
    [$flop findITerm QN] connect $port_net
  }
  puts "scan stitch: [$bterm getName] ends on $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Scan flop that drives an output port through buffers or inverters
proc port_flop {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [is_scan_flop $driver] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# End a chain at its port, on the flop that drives it or else through a buffer
proc close_chain {bterm end net buffer} {
  if { $end ne "" } {
    [$end findITerm SI] connect $net
  } else {
    drive_port $bterm $net $buffer
  }
}

# Keep a synchronizer's first stage off the end of a chain
proc settle_end {chain port} {
  set moves 0
  while { [llength $chain] > 1 && [first_stage [lindex $chain end] $port] && $moves < [llength $chain] } {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    incr moves
  }
  if { $moves > 0 } {
    puts "scan stitch: a synchronizer's first stage moved $moves places off the end"
  }
  return $chain
}

# Scan ports of the level
set scan_inputs {}
set scan_outputs {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  lappend scan_inputs [$block findBTerm "scan_in\[$k\]"]
  lappend scan_outputs [$block findBTerm "scan_out\[$k\]"]
}
set chain_count [llength $scan_inputs]
if { $chain_count == 0 } {
  error "scan stitch: no scan_in ports"
}

# Flops by clock port
set domains [dict create]
set suffix ""
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix
  set port [clock_port [$inst findITerm CLK]]
  if { $port eq "" } {
    error "scan stitch: no clock port behind [$inst getName]"
  }
  dict lappend domains $port $inst
}
set buffer [$db findMaster BUFx2_$suffix]

# A scan output that a register of the design drives ends its chain there
set ends {}
foreach bterm $scan_outputs {
  set end [port_flop $bterm]
  lappend ends $end
  if { $end ne "" } {
    dict for {port insts} $domains {
      set at [lsearch -exact $insts $end]
      if { $at >= 0 } {
        dict set domains $port [lreplace $insts $at $at]
      }
    }
    puts "scan stitch: [$bterm getName] ends on [$end getName]"
  }
}
set latch [$db findMaster DLLx1_$suffix]
dict for {port insts} $domains {
  puts "scan stitch: [llength $insts] flops on $port"
}

# Hardened heads, in the order of their numbers
set heads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mla_head" } {
    regexp {(\d+)} [$inst getName] -> number
    lappend heads [list $number $inst]
  }
}
set heads [lsort -integer -index 0 $heads]

# Chains visit the north row west to east and the south row back west, so
# no hop between heads crosses the engine. From head 3 to head 4 the hop was
# 590 um and missed the clock by 178 ps.
set north {}
set south {}
foreach item $heads {
  if { [lindex $item 0] < [llength $heads] / 2 } {
    lappend north $item
  } else {
    set south [linsert $south 0 $item]
  }
}
set heads [concat $north $south]

if { [llength $heads] == 0 } {
  # A head has all its flops on clk
  if { [dict size $domains] != 1 } {
    error "scan stitch: a head has one clock, found [dict keys $domains]"
  }
  set port [lindex [dict keys $domains] 0]
  set chains [order_chains [dict get $domains $port] $chain_count 1]
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [settle_end [lindex $chains $k] $port]
    set net [link_flops $chain [[lindex $scan_inputs $k] getNet]]
    close_chain [lindex $scan_outputs $k] [lindex $ends $k] $net $buffer
    puts "scan stitch: chain $k has [expr { [llength $chain] + ([lindex $ends $k] ne "") }] flops"
  }
} else {
  # Engine chains 0 to 7 run through the clk flops, then chain k of every head
  # in the order above
  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set edge_master [$db findMaster SDFHx1_$suffix]
  set tie_master [$db findMaster TIEHIx1_$suffix]
  set core_chains [order_chains [dict get $domains clk] 8 0]
  set old_nets {}
  for {set k 0} {$k < 8} {incr k} {
    foreach item $heads {
      foreach pin [list "scan_in\[$k\]" "scan_out\[$k\]"] {
        set iterm [[lindex $item 1] findITerm $pin]
        if { [$iterm getNet] ne "NULL" } {
          lappend old_nets [$iterm getNet]
          $iterm disconnect
        }
      }
    }
  }
  for {set k 0} {$k < 8} {incr k} {
    set chain [lindex $core_chains $k]
    set net [link_flops $chain [[lindex $scan_inputs $k] getNet]]
    foreach item $heads {
      set head [lindex $item 1]
      set head_in [$head findITerm "scan_in\[$k\]"]
      set head_out [$head findITerm "scan_out\[$k\]"]
      set clock_net [[$head findITerm clk] getNet]

      # Lockup latch at the head boundary
      set name "scan_lockup_[lindex $item 0]_$k"
      set lockup [odb::dbInst_create $block $latch $name]
      lassign [$head_in getAvgXY] ok x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect $clock_net
      set net [stitch_net "${name}_q"]
      [$lockup findITerm Q] connect $net
      $head_in connect $net
      set net [stitch_net "scan_head_[lindex $item 0]_$k"]
      $head_out connect $net
    }
    if { [lindex $ends $k] ne "" } {
      close_chain [lindex $scan_outputs $k] [lindex $ends $k] $net $buffer
    } else {
      edge_flop [lindex $scan_outputs $k] $net [[$block findBTerm clk] getNet] $scan_enable_net \
        $edge_master $tie_master
    }
    puts "scan stitch: chain $k has [llength $chain] engine flops and [llength $heads] heads"
  }

  # Nets that joined the heads' scan pins before must keep a driver or go
  foreach net [lsort -unique $old_nets] {
    set loads 0
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      } else {
        incr loads
      }
    }
    if { $loads > 0 && $drivers == 0 } {
      error "scan stitch: [$net getName] lost its driver"
    }
    if { $loads == 0 && $drivers == 0 } {
      odb::dbNet_destroy $net
    }
  }

  # Chain 8 holds the hclk flops
  set chain [settle_end [lindex [order_chains [dict get $domains hclk] 1 0] 0] hclk]
  set net [link_flops $chain [[lindex $scan_inputs 8] getNet]]
  if { [lindex $ends 8] ne "" } {
    close_chain [lindex $scan_outputs 8] [lindex $ends 8] $net $buffer
  } else {
    edge_flop [lindex $scan_outputs 8] $net [[$block findBTerm hclk] getNet] $scan_enable_net \
      $edge_master $tie_master
  }
  puts "scan stitch: chain 8 has [llength $chain] flops"
}

# Supply pins of the new cells
global_connect
