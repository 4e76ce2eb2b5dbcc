# Head power grid

source $::env(WORK_HOME)/floorplan/grid.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps, and M6 straps that are the head's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $::floorplan_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $::floorplan_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4 take the M5 straps
define_pdn_grid -macro -name sram -default -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Block every other M6 pair over the corridors while the grid is built.
# The grid step's closing hook removes the blockages again.
set m6 [[[ord::get_db] getTech] findLayer M6]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set corridor_blocks {}
foreach box $::floorplan_corridors {
  lassign $box x0 y0 x1 y1
  for {set centre [expr { $core_y + $offset + $pitch }]} {$centre < $y1} \
      {set centre [expr { $centre + 2 * $pitch }]} {
    if { $centre < $y0 } {
      continue
    }
    set low [expr { $centre - $width / 2 - 0.3 }]
    set high [expr { $centre + $pitch / 2 + $width / 2 + 0.3 }]
    lappend corridor_blocks [odb::dbObstruction_create $block $m6 \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $low] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $high]]
  }
}

puts "grid: [llength $corridor_blocks] M6 pairs left out over the corridors"
