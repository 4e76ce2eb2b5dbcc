# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner, LVT first for its units, then SLVT, memories last
set cells $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $cells/$memory.lib
}
foreach library [setting SYNTH_BLOCK_LIBS] {
  lappend libraries $library
}
read_liberty {*}$libraries

# Wires of the kit
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's thin cells, and the cells that scan and the wrappers own
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops are swapped in after the
# floorplan, and clock gates stay only where the wrappers place them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the design
set files {}
set list [open [setting SYNTH_FILES]]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
set options [list -top $top -ignore_assertions]
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$files

# Keep units apart where their cells are to be counted
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy $module
}

# Keep every register as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]
set_memory_limit 65536

# Rate SLVT by its leakage, which keeps its share of cells down
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/units.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/$top.v
write_register_record $out/registers.tsv

# Share of SLVT cells among the standard cells
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set record [open $out/slvt.txt w]
puts $record [format "cells %d slvt %d share %.1f%%" $total $slvt $share]
close $record
puts [format "synthesis: %d standard cells, %d SLVT (%.1f%%)" $total $slvt $share]
if {$share > [setting SYNTH_SLVT_LIMIT 32]} {
  puts "synthesis: SLVT share over the limit of [setting SYNTH_SLVT_LIMIT 32]%"
  exit 1
}
