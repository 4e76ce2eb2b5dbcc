# Engine scan stitching

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Fix each lockup latch in the spine beside the head pin that it drives. The
# latch opens half a cycle late, so the hop from the chain's last head must
# end at its D, not run from its Q to the head. Placed freely, the latches
# stood midway and missed the clock by up to 164 ps.
set block [ord::get_db_block]
set clear [ord::microns_to_dbu 2.5]
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set pin ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set pin $iterm
    }
  }
  if { $pin eq "" } {
    error "scan stitch: [$inst getName] drives no head"
  }
  lassign [$pin getAvgXY] ok x y
  set head [[$pin getInst] getBBox]
  if { $y - [$head yMin] < [$head yMax] - $y } {
    set y [expr { [$head yMin] - $clear }]
  } else {
    set y [expr { [$head yMax] + $clear }]
  }
  lassign [free_site [$inst getMaster] $x $y] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "scan stitch: lockup latches fixed beside their head pins"
