# Engine macro placement

source [file join [file dirname [info script]] .. common macro_place.tcl]

# Put the spine edge of every head on an M6 track, away from the spine. The
# first track outside the edge then keeps its spacing to the head's M6
# obstruction, which 182 wires broke with the south row 0.028 um off track.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
set tracks [$grid getGridY]
set first [lindex $tracks 0]
set step [expr { [lindex $tracks 1] - $first }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mla_head" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set shift [expr { -(([$box yMax] - $first) % $step) }]
  } else {
    set shift [expr { ($step - ([$box yMin] - $first) % $step) % $step }]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { $y + $shift }]
  $inst setPlacementStatus FIRM
  puts [format "macro placement: %s moved %.3f um to put its spine edge on an M6 track" \
    [$inst getName] [ord::dbu_to_microns $shift]]
}
