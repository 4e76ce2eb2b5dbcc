# Flat timing of the engine and its heads

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e12}]
}

set start [clock seconds]
proc progress {text} {
  puts "flat: [expr {[clock seconds] - $::start}] s: $text"
  flush stdout
}

proc figure {name value} {
  puts [format "flat: figure %s %.3f" $name $value]
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clock_figures [setting FLAT_CLOCK_FIGURES]
set heads [setting FLAT_HEADS]
progress "mode $mode, corner $corner"

# Read the corner's Liberty
foreach library [setting FLAT_LIBERTY] {
  read_liberty [need_file $library]
}
set_cmd_units -time ps -capacitance fF

# Link both levels
read_verilog [need_file [setting FLAT_HEAD_NETLIST]]
read_verilog [need_file [setting FLAT_ENGINE_NETLIST]]
if {![link_design mla_engine]} {
  puts "flat: FAIL: mla_engine does not link"
  exit 1
}
foreach head $heads {
  set cell [get_cells -quiet $head]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mla_head"} {
    puts "flat: FAIL: no head instance $head"
    exit 1
  }
}
progress "linked mla_engine with [llength $heads] heads"

# Read parasitics, each head copy by its path
read_spef [need_file [setting FLAT_ENGINE_SPEF]]
set head_spef [need_file [setting FLAT_HEAD_SPEF]]
foreach head $heads {
  read_spef -path $head $head_spef
}
progress "parasitics read"

# Hold open the clock gates that a constant enables
# The timer passes no rising edge through a clock gate whose enable or test
# enable is a constant 1, which leaves its flops untimed and moves the mean
# clock arrival that the port budgets use. Every test enable, and every enable
# tied to 1, is therefore taken as unknown before the constraints are read
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set opened {}
foreach gate $gates {
  foreach name {SE ENA} {
    set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $name"]
    if {[llength $pin] == 1 && ($name eq "SE" || [sta::pin_sim_logic_value $pin] eq "1")} {
      set_logic_dc $pin
      lappend opened [get_full_name $pin]
    }
  }
}
progress "[llength $gates] clock gates, [llength $opened] enables taken as unknown"

# Read the mode's constraints with the tree built
# The memories sit inside the heads, so their 10% derate comes from the
# head's constraints, which the engine's own files do not source
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
read_sdc [need_file [setting FLAT_MEMORY_SDC]]
set_propagated_clock [all_clocks]
progress "constraints read"

# Open the enables that the mode's case analysis holds at 1
set late 0
foreach gate $gates {
  set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] eq "1"} {
    set_logic_dc $pin
    lappend opened [get_full_name $pin]
    incr late
  }
}
if {$late > 0} {
  progress "$late enables held at 1 by the mode taken as unknown after the port budgets were set"
}

# Count endpoints without constraints and flops without a clock edge
# The enables taken as unknown are left out, since the mode holds them
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set unconstrained 0
set unclocked 0
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set section unconstrained
    continue
  }
  if {[regexp {unclocked register} $line]} {
    set section unclocked
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      set section ""
    }
    continue
  }
  if {$section eq "" || $name in $opened} {
    continue
  }
  incr $section
  if {[set $section] <= 5} {
    puts "flat: $section: $name"
  }
}
set dead 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^S?DFF?H} $master]} {
    set arrival [get_property $pin arrival_max_rise]
  } elseif {[regexp {^S?DFF?L} $master]} {
    set arrival [get_property $pin arrival_max_fall]
  } else {
    continue
  }
  if {![finite $arrival]} {
    incr dead
    if {$dead <= 5} {
      puts "flat: no active clock edge at [get_full_name $pin]"
    }
  }
}
progress "endpoints and clock edges checked"
figure unconstrained_endpoints $unconstrained
figure unclocked_registers $unclocked
figure flops_without_clock_edge $dead

# Count loaded nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    if {$partial <= 5} {
      puts "flat: partly annotated net of $name"
    }
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr missing
    if {$missing <= 5} {
      puts "flat: no parasitics on the net of $name"
    }
  }
}
progress "parasitics checked"
figure unannotated_nets $missing
figure partly_annotated_nets $partial

# Setup and hold
figure setup_wns_ps [worst_slack -max]
figure setup_tns_ps [total_negative_slack -max]
figure hold_wns_ps [worst_slack -min]
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded

# List the worst ends of each side, enough to find ten outside the heads
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 400 -sort_by_slack]
  foreach path [lrange $ends 0 399] {
    set slack [get_property $path slack]
    if {![finite $slack]} {
      continue
    }
    puts [format "flat: path %s %.1f %s %s %s %s" $side $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  }
}

# The worst ends of each side among the paths that end outside the heads,
# and among those that start outside them, since the heads' own paths can
# fill the list above
set outside_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![string match "u_head_*" [get_full_name $pin]]} {
    lappend outside_ends $pin
  }
}
set outside_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {![string match "u_head_*" [get_full_name $pin]]} {
    lappend outside_starts $pin
  }
}
foreach side {max min} {
  foreach {option points} [list -to $outside_ends -from $outside_starts] {
    if {[llength $points] == 0} {
      continue
    }
    set ends [find_timing_paths -path_delay $side $option $points -group_path_count 100 -sort_by_slack]
    foreach path [lrange $ends 0 99] {
      set slack [get_property $path slack]
      if {![finite $slack]} {
        continue
      }
      puts [format "flat: path %s %.1f %s %s %s %s" $side $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    }
  }
}
progress "slack reported"

if {!$clock_figures} {
  progress "done"
  exit 0
}

# Clock arrival at every flop of clk
progress "clock arrivals of clk"
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  puts "flat: FAIL: no clock clk"
  exit 1
}
set arrivals [dict create]
set flops 0
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival]} {
    puts "flat: FAIL: no rising clock at [get_full_name $pin]"
    exit 1
  }
  set level engine
  set name [get_full_name $pin]
  foreach head $heads {
    if {[string first "$head/" $name] == 0} {
      set level $head
      break
    }
  }
  dict lappend arrivals $level $arrival
  incr flops
}
progress "$flops flops on clk"

# Time a head's clock pin at the first cells behind it
# The timer keeps no arrival on a hierarchical pin, so the pin is timed at
# the earliest of the leaf inputs that its net reaches inside the head
foreach head $heads {
  set net [get_nets -quiet $head/clk]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "flat: FAIL: no cell behind $head/clk"
    exit 1
  }
  set pin_arrival ""
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {[finite $arrival] && ($pin_arrival eq "" || $arrival < $pin_arrival)} {
      set pin_arrival $arrival
    }
  }
  if {$pin_arrival eq ""} {
    puts "flat: FAIL: no clock arrival behind $head/clk"
    exit 1
  }
  if {![dict exists $arrivals $head]} {
    puts "flat: FAIL: no flop on clk in $head"
    exit 1
  }
  set times [dict get $arrivals $head]
  figure "head_pin_ps $head" $pin_arrival
  figure "head_flops $head" [llength $times]
  figure "head_latest_ps $head" [tcl::mathfunc::max {*}$times]
  figure "head_earliest_ps $head" [tcl::mathfunc::min {*}$times]
}

# Engine flops on their own
if {[dict exists $arrivals engine]} {
  set times [dict get $arrivals engine]
  figure "engine_flops" [llength $times]
  figure "engine_latest_ps" [tcl::mathfunc::max {*}$times]
  figure "engine_earliest_ps" [tcl::mathfunc::min {*}$times]
}
progress "done"
