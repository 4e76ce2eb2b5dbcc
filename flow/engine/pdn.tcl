# Engine power grid

source $::env(WORK_HOME)/floorplan/grid.tcl

# Supply nets, heads included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and column grid as in the heads, then the mesh to M9, whose straps
# are the engine's supply pins under the bumps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
foreach layer {m7 m8 m9} {
  lassign [set ::floorplan_$layer] width pitch offset
  add_pdn_stripe -grid core -layer [string toupper $layer] -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via pitches that the rule deck accepts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each head, M7 at the same offsets from its origin, across its M6 pins.
# The spine's straps keep 1.08 um off a head's top and bottom, since one
# 0.17 um off the south row's pins broke end-of-line rules on 256 wires.
define_pdn_grid -macro -name heads -cells {mla_head} -halo {0 1.08 0 1.08} -voltage_domains CORE \
  -starts_with POWER
lassign $::floorplan_m7 width pitch offset
add_pdn_stripe -grid heads -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid heads -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid heads -layers {M7 M8}
